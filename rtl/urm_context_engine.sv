// Context engine: the crossbar feeds four bank pipelines, one per context
// memory. After reset every context is written STALE, 256 cycles with all banks
// in parallel, before the intakes may accept data. The crossbar grants no more
// operations in a cycle than the release queue has entries left after the
// releases that the operations already in B0 to B3 can make, and sweep steps
// go in only while at least eight are left.
module urm_context_engine
  import urm_pkg::*;
(
  input  logic scan_en,
  input  logic clk,
  input  logic rst_n,
  output logic contexts_ready,
  input  logic [12:0] max_frame_bytes,
  input  logic [15:0] age_tick,
  output logic age_pass,
  input  logic [CHANNELS-1:0] op_valid,
  input  logic [CHANNELS-1:0] op_waiting,
  input  fragment_op_t [CHANNELS-1:0] op,
  output logic [CHANNELS-1:0] op_ready,
  output logic [BANKS-1:0] ram_write_enable,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] ram_write_address,
  output logic [BANKS-1:0][31:0] ram_write_data,
  output logic [BANKS-1:0] ram_read_enable,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] ram_read_address,
  input  logic [BANKS-1:0][31:0] ram_read_data,
  output logic [CHANNELS-1:0] completion_valid,
  output completion_t [CHANNELS-1:0] completion,
  output logic [BANKS-1:0] release_valid,
  output release_t [BANKS-1:0] release_chain,
  output logic [BANKS-1:0] link_valid,
  output logic [BANKS-1:0][PAGE_W-1:0] link_page,
  output logic [BANKS-1:0][PAGE_W-1:0] link_next,
  input  logic [4:0] release_queue_free,
  input  logic close_hold,
  output logic [CHANNELS-1:0] drop,
  output logic [2:0] aged_drop_count,
  output logic [CHANNELS-1:0] frame_end_done
);

  localparam context_word_t STALE_CONTEXT = '{state: CONTEXT_STALE, default: '0};

  // reset sweep
  logic reset_sweep_active;
  logic [BANK_ADDR_W-1:0] reset_sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_sweep_active <= 1'b1;
      reset_sweep_address <= '0;
    end else if (reset_sweep_active) begin
      reset_sweep_address <= reset_sweep_address + 1'b1;
      if (reset_sweep_address == '1) begin
        reset_sweep_active <= 1'b0;
      end
    end
  end

  assign contexts_ready = !reset_sweep_active;

  // ageing tick
  logic [15:0] age_count;
  logic age_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count <= '0;
      age_step <= 1'b0;
    end else if (age_tick == '0) begin
      age_count <= '0;
      age_step <= 1'b0;
    end else if (age_count >= age_tick - 1'b1) begin
      age_count <= '0;
      age_step <= 1'b1;
    end else begin
      age_count <= age_count + 1'b1;
      age_step <= 1'b0;
    end
  end

  // release-queue reservation
  logic [BANKS-1:0] stage_load;
  logic [BANKS-1:0][3:0] stage_valid;
  logic [2:0] retires;
  logic [4:0] reserved;
  logic [4:0] reserved_check;
  logic [5:0] available;
  logic [BANKS-1:0] grant_room;
  logic sweep_enable;

  always_comb begin
    retires = '0;
    reserved_check = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      retires = retires + 3'(stage_valid[bank][3]);
      for (int stage = 0; stage < 4; stage++) begin
        reserved_check = reserved_check + 5'(stage_valid[bank][stage]);
      end
    end
  end

  // The operations in B0 to B3 are counted in a register, so the grant
  // decision sees two short compares instead of a popcount of sixteen valids.
  // The loads come from this cycle's grants, so the next count is formed for
  // each number of loads and the loads only select.
  logic [BANKS:0][4:0] reserved_after;
  logic [4:0] reserved_next;

  always_comb begin
    reserved_next = '0;
    for (int count = 0; count <= BANKS; count++) begin
      reserved_after[count] = reserved + 5'(count) - 5'(retires);
      if ($countones(stage_load) == count) begin
        reserved_next = reserved_next | reserved_after[count];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
      assert (reserved == reserved_check)
        else $error("reserved count differs from the operations in B0 to B3");
    end
  end

  // The pool's free count is taken into a register here, less this cycle's
  // pushes, because the pool lies across the die from the crossbar. It can
  // only miss the pool's pop of the same cycle, so it never overstates the
  // room.
  logic [2:0] pushes;
  logic [4:0] queue_free_seen;

  always_comb begin
    pushes = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pushes = pushes + 3'(release_valid[bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_free_seen <= '0;
    end else begin
      queue_free_seen <= release_queue_free - 5'(pushes);
      assert (queue_free_seen <= release_queue_free)
        else $error("release queue room overstated");
    end
  end

  // Grants never exceed what is available and every operation leaving B3
  // pushes at most one chain, so available never goes below zero.
  assign available = 6'(queue_free_seen) - 6'(reserved);

  // Bit k of the room is set when k + 1 grants may be made. The pool holds
  // the crossbar while eleven or more page closes wait, so that every close
  // reaches the page tables before the pages can be read.
  always_comb begin
    for (int grants = 0; grants < BANKS; grants++) begin
      grant_room[grants] = contexts_ready && !close_hold && available > 6'(grants);
    end
  end

  assign sweep_enable = contexts_ready && available >= 6'd8;

  // crossbar
  logic [BANKS-1:0] bank_op_valid;
  logic [BANKS-1:0] bank_op_offered;
  fragment_op_t [BANKS-1:0] bank_op;
  logic [BANKS-1:0][1:0] bank_op_channel;

  urm_context_crossbar u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .grant_room(grant_room),
    .op_valid(op_valid),
    .op_waiting(op_waiting),
    .op(op),
    .op_ready(op_ready),
    .bank_valid(bank_op_valid),
    .bank_offered(bank_op_offered),
    .bank_op(bank_op),
    .bank_channel(bank_op_channel)
  );

  // banks
  logic [BANKS-1:0] bank_write_enable;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_write_address;
  logic [BANKS-1:0][31:0] bank_write_data;
  logic [BANKS-1:0][1:0] event_channel;
  logic [BANKS-1:0] bank_completion_valid;
  completion_t [BANKS-1:0] bank_completion;
  logic [BANKS-1:0] bank_drop;
  logic [BANKS-1:0] bank_aged_drop;
  logic [BANKS-1:0] bank_frame_end_done;
  logic [BANKS-1:0] pass_end;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    urm_context_bank u_bank (
      .scan_en(scan_en),
      .clk(clk),
      .rst_n(rst_n),
      .bank_index(2'(bank)),
      .max_frame_bytes(max_frame_bytes),
      .sweep_enable(sweep_enable),
      .age_step(age_step),
      .pass_end(pass_end[bank]),
      .op_valid(bank_op_valid[bank]),
      .op_offered(bank_op_offered[bank] && grant_room[0]),
      .op(bank_op[bank]),
      .op_channel(bank_op_channel[bank]),
      .stage_load(stage_load[bank]),
      .stage_valid(stage_valid[bank]),
      .ram_write_enable(bank_write_enable[bank]),
      .ram_write_address(bank_write_address[bank]),
      .ram_write_data(bank_write_data[bank]),
      .ram_read_enable(ram_read_enable[bank]),
      .ram_read_address(ram_read_address[bank]),
      .ram_read_data(ram_read_data[bank]),
      .event_channel(event_channel[bank]),
      .completion_valid(bank_completion_valid[bank]),
      .completion(bank_completion[bank]),
      .release_valid(release_valid[bank]),
      .release_chain(release_chain[bank]),
      .link_valid(link_valid[bank]),
      .link_page(link_page[bank]),
      .link_next(link_next[bank]),
      .drop(bank_drop[bank]),
      .aged_drop(bank_aged_drop[bank]),
      .frame_end_done(bank_frame_end_done[bank])
    );
  end

  // The intakes stand across the die, so the end of a pass leaves from a
  // flop, a cycle after bank 0 inserts its sweep step at address 255.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_pass <= 1'b0;
    end else begin
      age_pass <= pass_end[0];
    end
  end

  // context memory writes, the reset sweep first
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ram_write_enable[bank] = reset_sweep_active || bank_write_enable[bank];
      ram_write_address[bank] = reset_sweep_active ? reset_sweep_address : bank_write_address[bank];
      ram_write_data[bank] = reset_sweep_active ? STALE_CONTEXT : bank_write_data[bank];
    end
  end

  // completions, drops and finished LF operations by channel
  logic [CHANNELS-1:0][2:0] completion_sources;
  logic [CHANNELS-1:0][2:0] drop_sources;

  always_comb begin
    completion_valid = '0;
    completion = '0;
    drop = '0;
    frame_end_done = '0;
    completion_sources = '0;
    drop_sources = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (event_channel[bank] == 2'(channel)) begin
          if (bank_completion_valid[bank]) begin
            completion_valid[channel] = 1'b1;
            completion[channel] = bank_completion[bank];
          end
          drop[channel] = drop[channel] || bank_drop[bank];
          frame_end_done[channel] = frame_end_done[channel] || bank_frame_end_done[bank];
          completion_sources[channel] = completion_sources[channel] + 3'(bank_completion_valid[bank]);
          drop_sources[channel] = drop_sources[channel] + 3'(bank_drop[bank]);
        end
      end
    end
  end

  always_comb begin
    aged_drop_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      aged_drop_count = aged_drop_count + 3'(bank_aged_drop[bank]);
    end
  end

  // At a stop the room seen equals the operations in B0 to B3. If the queue
  // is empty then, the room seen missed a pop and the next cycle grants.
  // Otherwise, short of all sixteen being full, the queue splices a chain,
  // and the room seen has it a cycle later. So the crossbar never grants
  // nothing for three cycles in a row.
  logic stopped;
  logic stopped_before;
  logic stopped_twice;

  assign stopped = contexts_ready && !close_hold && op_valid != '0 && op_ready == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_before <= 1'b0;
      stopped_twice <= 1'b0;
    end else begin
      stopped_before <= stopped;
      stopped_twice <= stopped && stopped_before;
    end
  end

  // a channel's operations reach B3 in different cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(stopped && stopped_twice))
        else $error("crossbar granted nothing for three cycles with operations waiting");
      assert (!available[5])
        else $error("release reservations exceed the free entries");
      for (int channel = 0; channel < CHANNELS; channel++) begin
        assert (completion_sources[channel] <= 3'd1 && drop_sources[channel] <= 3'd1)
          else $error("two banks report an event of channel %0d in one cycle", channel);
      end
    end
  end

endmodule
