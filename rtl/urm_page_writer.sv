// Page memory write port. Each cycle the oldest requesting channel is
// chosen, and a second channel whose slot uses none of the first one's lanes
// is added, the oldest such channel. Both are granted in the cycle of the
// request. Their lane writes are registered here and once more beside the
// four lane SRAMs, which takes them to port 0 a cycle later.
module urm_page_writer
  import urm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // slots from the intakes
  input  logic [CHANNELS-1:0] slot_request,
  input  write_slot_t [CHANNELS-1:0] slot,
  output logic [CHANNELS-1:0] slot_grant,

  // SRAM port 0
  output logic [LANES-1:0] ram_write_enable,
  output logic [LANES-1:0][LANE_ADDR_W-1:0] ram_write_address,
  output logic [LANES-1:0][31:0] ram_write_data
);

  // Age order
  // An intake can raise its next slot in the cycle after a grant with
  // slot_request still high, so a request counts as waiting only while it
  // goes ungranted. Otherwise a channel streaming slots would stay oldest and
  // shut the others out. A newcomer is younger than every waiting request.
  // Of two newcomers, one granted in the previous cycle is the younger, so
  // that a channel streaming slots gives way to one that has just raised
  // its first; otherwise the lower channel is older.
  logic [CHANNELS-1:0][CHANNELS-1:0] age;

  urm_age_order u_age_order (
    .clk(clk),
    .rst_n(rst_n),
    .waiting(slot_request & ~slot_grant),
    .junior_next(slot_grant),
    .age(age)
  );

  // oldest request as primary
  logic [CHANNELS-1:0] primary_grant;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      primary_grant[channel] = slot_request[channel];
      for (int other = 0; other < CHANNELS; other++) begin
        if (other != channel) begin
          primary_grant[channel] = primary_grant[channel] && (!slot_request[other] || age[channel][other]);
        end
      end
    end
  end

  // Partners are chosen for every possible primary in parallel, and the
  // primary grant selects among them at the end.
  logic [CHANNELS-1:0][CHANNELS-1:0] lanes_free;
  logic [CHANNELS-1:0][CHANNELS-1:0] partner_grant;

  always_comb begin
    for (int owner = 0; owner < CHANNELS; owner++) begin
      for (int other = 0; other < CHANNELS; other++) begin
        lanes_free[owner][other] = other != owner && slot_request[other]
                                   && ((slot[owner].lane_valid & slot[other].lane_valid) == '0);
      end
    end
    for (int owner = 0; owner < CHANNELS; owner++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        partner_grant[owner][channel] = lanes_free[owner][channel];
        for (int other = 0; other < CHANNELS; other++) begin
          if (other != channel) begin
            partner_grant[owner][channel] = partner_grant[owner][channel]
                                            && (!lanes_free[owner][other] || age[channel][other]);
          end
        end
      end
    end
  end

  always_comb begin
    slot_grant = primary_grant;
    for (int owner = 0; owner < CHANNELS; owner++) begin
      if (primary_grant[owner]) begin
        slot_grant = slot_grant | partner_grant[owner];
      end
    end
  end

  // lane writes, at most one granted slot per lane
  logic [LANES-1:0] lane_requested;
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0][LANE_ADDR_W-1:0] lane_address;
  logic [LANES-1:0][31:0] lane_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_requested[lane] = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        lane_requested[lane] = lane_requested[lane] || (slot_request[channel] && slot[channel].lane_valid[lane]);
      end
      lane_write[lane] = 1'b0;
      lane_address[lane] = '0;
      lane_data[lane] = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (slot_grant[channel] && slot[channel].lane_valid[lane]) begin
          lane_write[lane] = 1'b1;
          lane_address[lane] = lane_address[lane] | slot[channel].address[lane];
          lane_data[lane] = lane_data[lane] | slot[channel].data[lane];
        end
      end
    end
  end

  // The merge registers stand beside the writer and the port registers
  // beside the SRAMs, so the run across the die to the page column has a
  // cycle of its own.
  logic [LANES-1:0] merge_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_write <= '0;
      ram_write_enable <= '0;
    end else begin
      merge_write <= lane_write;
      ram_write_enable <= merge_write;
    end
  end

  // The merge registers load on any request for their lane to keep the
  // grant off the gate enable. The port registers load only on a write.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic merge_clk;
    logic port_clk;
    logic [LANE_ADDR_W-1:0] merge_address;
    logic [31:0] merge_data;
    logic [LANE_ADDR_W-1:0] port_address;
    logic [31:0] port_data;

    urm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(lane_requested[lane]),
      .test_enable(scan_en),
      .gated_clk(merge_clk)
    );

    always_ff @(posedge merge_clk or negedge rst_n) begin
      if (!rst_n) begin
        merge_address <= '0;
        merge_data <= '0;
      end else begin
        merge_address <= lane_address[lane];
        merge_data <= lane_data[lane];
      end
    end

    urm_clock_gate u_port_gate (
      .clk(clk),
      .enable(merge_write[lane]),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_address <= '0;
        port_data <= '0;
      end else begin
        port_address <= merge_address;
        port_data <= merge_data;
      end
    end

    assign ram_write_address[lane] = port_address;
    assign ram_write_data[lane] = port_data;
  end

  // invariants
  logic lane_clash;
  logic empty_request;

  always_comb begin
    lane_clash = 1'b0;
    empty_request = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      empty_request = empty_request || (slot_request[channel] && (slot[channel].lane_valid == '0));
      for (int other = channel + 1; other < CHANNELS; other++) begin
        lane_clash = lane_clash || (slot_grant[channel] && slot_grant[other] && ((slot[channel].lane_valid & slot[other].lane_valid) != '0));
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (slot_grant & ~slot_request) == '0)
    else $error("page writer: grant without a request");
  assert property (@(posedge clk) disable iff (!rst_n) !lane_clash)
    else $error("page writer: two granted slots share a lane");
  assert property (@(posedge clk) disable iff (!rst_n) !empty_request)
    else $error("page writer: slot request without lanes");

endmodule
