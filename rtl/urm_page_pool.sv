// Page pool: the link table and page metadata in flops, and the free list
// linked through the same table. Allocation pops the head page, one a cycle,
// and never the tail, which stays in the list as its anchor. Each cycle the
// reader's freed page and the oldest chain of the 16-entry release queue are
// appended at the tail, the chain whole, and a count pointer behind the
// appends counts the pages. The intakes' page closes and the banks' links
// wait in two short queues, so the table has five link write ports and one
// metadata port.
module urm_page_pool
  import urm_pkg::*;
(
  input  logic scan_en,
  input  logic clk,
  input  logic rst_n,
  input  logic [CHANNELS-1:0] alloc_request,
  output logic [CHANNELS-1:0] alloc_grant,
  output logic [PAGE_W-1:0] alloc_page,
  output logic pool_empty_next,
  input  logic [CHANNELS-1:0] page_close_valid,
  input  page_close_t [CHANNELS-1:0] page_close,
  input  logic [BANKS-1:0] link_valid,
  input  logic [BANKS-1:0][PAGE_W-1:0] link_page,
  input  logic [BANKS-1:0][PAGE_W-1:0] link_next,
  input  logic [BANKS-1:0] bank_release_valid,
  input  release_t [BANKS-1:0] bank_release,
  input  logic reader_release_valid,
  input  logic [PAGE_W-1:0] reader_release_page,
  output logic [4:0] release_queue_free,
  output logic close_hold,
  input  logic [META_COPIES-1:0][PAGE_W-1:0] meta_page,
  // read only by the invariants below
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic meta_used,
  /* verilator lint_on UNUSEDSIGNAL */
  output page_meta_t meta,
  output logic [PAGE_W:0] free_pages
);

  localparam int QUEUE_DEPTH = 16;
  localparam int CLOSE_DEPTH = 16;
  localparam int CLOSE_BOUND = 3 * CHANNELS + 1;
  localparam int CLOSE_HOLD = 11;
  localparam int LINK_DEPTH = 4;
  localparam int LINK_PORTS = 6;

  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] next;
  } link_write_t;

  // link table and metadata
  logic [PAGES-1:0][PAGE_W-1:0] link;
  logic [PAGES-1:0][1:0] start_lane;
  logic [PAGES-1:0][3:0] last_word;

  // free list
  logic [PAGE_W-1:0] free_head;
  logic [PAGE_W-1:0] free_tail;
  logic [PAGE_W:0] free_count;
  logic [PAGE_W-1:0] count_page;
  logic pool_empty;

  // release queue
  release_t [QUEUE_DEPTH-1:0] queue;
  logic [3:0] queue_write_pointer;
  logic [3:0] queue_read_pointer;
  logic [4:0] queue_count;

  assign alloc_page = free_head;
  assign free_pages = free_count;
  assign release_queue_free = 5'(QUEUE_DEPTH) - queue_count;

  // allocation round-robin
  logic [1:0] alloc_last_winner;
  logic [1:0] alloc_candidate;
  logic [1:0] alloc_channel;
  logic alloc_taken;

  always_comb begin
    alloc_grant = '0;
    alloc_taken = 1'b0;
    alloc_channel = alloc_last_winner;
    alloc_candidate = '0;
    for (int offset = 1; offset <= CHANNELS; offset++) begin
      alloc_candidate = alloc_last_winner + 2'(offset);
      if (!pool_empty && !alloc_taken && alloc_request[alloc_candidate]) begin
        alloc_grant[alloc_candidate] = 1'b1;
        alloc_taken = 1'b1;
        alloc_channel = alloc_candidate;
      end
    end
  end

  // release queue pushes, in bank order
  logic [BANKS-1:0][3:0] push_slot;
  logic [2:0] push_count;

  always_comb begin
    push_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      push_slot[bank] = queue_write_pointer + 4'(push_count);
      push_count = push_count + 3'(bank_release_valid[bank]);
    end
  end

  // The reader's freed page is registered here, so that its path from the
  // reader's descriptor rings ends in a flop beside the table.
  logic reader_valid;
  logic [PAGE_W-1:0] reader_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_valid <= 1'b0;
      reader_page <= '0;
    end else begin
      reader_valid <= reader_release_valid;
      reader_page <= reader_release_page;
    end
  end

  // The oldest chain is held in a register of its own and loaded with the
  // next one as it is spliced, so that the splice into the link table starts
  // from a flop instead of the queue's 16:1 read. Below two entries the next
  // oldest can only be the first chain pushed in the cycle.
  release_t splice_chain;
  release_t first_push;
  release_t splice_chain_next;
  logic [3:0] queue_second_pointer;

  always_comb begin
    first_push = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (bank_release_valid[bank]) begin
        first_push = bank_release[bank];
      end
    end
  end

  assign queue_second_pointer = queue_read_pointer + 4'd1;
  assign splice_chain_next = (queue_count >= 5'd2) ? queue[queue_second_pointer] : first_push;

  // The queue holds a chain next cycle when two are left before the splice
  // or a bank pushes one, so the splice's valid comes from a flop as well.
  logic splice_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      splice_chain <= '0;
      splice_valid <= 1'b0;
    end else begin
      splice_chain <= splice_chain_next;
      splice_valid <= (queue_count >= 5'd2) || (bank_release_valid != '0);
    end
  end

  // appends: the reader's page first, then the oldest chain
  logic append_valid;
  logic [PAGE_W-1:0] append_first;
  assign append_valid = reader_valid || splice_valid;
  assign append_first = reader_valid ? reader_page : splice_chain.head;

  // count pointer
  logic counting;

  assign counting = count_page != free_tail;

  // The head is also kept one-hot, so that its link is read through an
  // AND-OR tree beside the table instead of a 128:1 mux whose select lines
  // fan out to every entry. Allocation and the intakes' empty flag start
  // from that read.
  logic [PAGES-1:0] head_select;
  logic [PAGE_W-1:0] head_link;
  logic [PAGE_W-1:0] free_head_next;
  logic [PAGE_W-1:0] free_tail_next;

  always_comb begin
    head_link = '0;
    for (int page = 0; page < PAGES; page++) begin
      head_link = head_link | (link[page] & {PAGE_W{head_select[page]}});
    end
  end

  assign free_head_next = alloc_taken ? head_link : free_head;

  always_comb begin
    if (splice_valid) begin
      free_tail_next = splice_chain.tail;
    end else if (reader_valid) begin
      free_tail_next = reader_page;
    end else begin
      free_tail_next = free_tail;
    end
  end

  // The empty flag is registered from the next head and tail, so that it
  // still equals head == tail while allocation and the intakes' cut decision
  // start from a flop. Each intake registers it again with its spare. An
  // append always leaves the list with a page to give, because the appended
  // pages were outside it, so the flag needs no compare with the next tail.
  assign pool_empty_next = !append_valid && (alloc_taken ? head_link == free_tail : pool_empty);

  // page close queue, pushed in channel order, two closes written a cycle
  page_close_t close_queue [CLOSE_DEPTH];
  page_close_t close_queue_after [CLOSE_DEPTH];
  logic [3:0] close_write_pointer;
  logic [3:0] close_read_pointer;
  logic [4:0] close_count;
  logic [4:0] close_count_next;
  logic [CHANNELS-1:0][3:0] close_slot;
  logic [2:0] close_push_count;
  logic [1:0] close_pushes_low;
  logic [1:0] close_pushes_high;
  logic [1:0] close_pops;
  logic [4:0] close_count_after_pop;
  logic close_pop;
  logic close_pop_second;
  page_close_t close_head;
  page_close_t close_second;

  always_comb begin
    close_push_count = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      close_slot[channel] = close_write_pointer + 4'(close_push_count);
      close_push_count = close_push_count + 3'(page_close_valid[channel]);
    end
  end

  // The count adds the pushes as a two-level sum onto a value formed from
  // registers, so that the close valids from the intakes pass few gates.
  assign close_pop = close_count != '0;
  assign close_pop_second = close_count >= 5'd2;
  assign close_pops = {close_pop_second, close_pop && !close_pop_second};
  assign close_pushes_low = 2'(page_close_valid[0]) + 2'(page_close_valid[1]);
  assign close_pushes_high = 2'(page_close_valid[2]) + 2'(page_close_valid[3]);
  assign close_count_after_pop = close_count - 5'(close_pops);
  assign close_count_next = close_count_after_pop + 5'(close_pushes_low) + 5'(close_pushes_high);

  // The second head is read from the entries turned by one place, so that
  // both heads' 16:1 reads share the read pointer's select lines and neither
  // waits for an adder.
  assign close_head = close_queue[close_read_pointer];
  assign close_second = close_queue_after[close_read_pointer];

  for (genvar entry = 0; entry < CLOSE_DEPTH; entry++) begin : g_close_entry
    logic entry_load;
    page_close_t entry_value;
    logic entry_clk;
    page_close_t stored;

    always_comb begin
      entry_load = 1'b0;
      entry_value = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (page_close_valid[channel] && close_slot[channel] == 4'(entry)) begin
          entry_load = 1'b1;
          entry_value = entry_value | page_close[channel];
        end
      end
    end

    urm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= entry_value;
      end
    end

    assign close_queue[entry] = stored;
    assign close_queue_after[(entry + CLOSE_DEPTH - 1) % CLOSE_DEPTH] = stored;
  end

  // The crossbar grants nothing while CLOSE_HOLD or more closes wait at the
  // start of a cycle. A grant that finds ten still gets its operation's
  // closes written before their pages can be read, and one that found eleven
  // would not. The hold is formed from the count and the pushes directly,
  // without the count's adder, since the close valids come from the intakes
  // across the die.
  logic [4:0] close_hold_need;
  logic [4:0] close_push_total;
  logic close_hold_next;

  assign close_hold_need = 5'(CLOSE_HOLD + 2) - close_count;
  assign close_push_total = 5'(close_pushes_low) + 5'(close_pushes_high);

  always_comb begin
    if (close_count >= 5'(CLOSE_HOLD + 2)) begin
      close_hold_next = 1'b1;
    end else if (close_count >= 5'(CLOSE_HOLD + 2 - CHANNELS)) begin
      close_hold_next = close_push_total >= close_hold_need;
    end else begin
      close_hold_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_write_pointer <= '0;
      close_read_pointer <= '0;
      close_count <= '0;
      close_hold <= 1'b0;
    end else begin
      close_write_pointer <= close_write_pointer + 4'(close_pushes_low) + 4'(close_pushes_high);
      close_read_pointer <= close_read_pointer + 4'(close_pops);
      close_count <= close_count_next;
      close_hold <= close_hold_next;
    end
  end

  // bank link queue, pushed in bank order, two links written a cycle
  link_write_t [LINK_DEPTH-1:0] link_queue;
  logic [1:0] link_write_pointer;
  logic [1:0] link_read_pointer;
  logic [2:0] link_count;
  logic [BANKS-1:0][1:0] link_slot;
  logic [2:0] link_push_count;
  logic [2:0] link_pops;
  logic [1:0] link_second;

  always_comb begin
    link_push_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      link_slot[bank] = link_write_pointer + 2'(link_push_count);
      link_push_count = link_push_count + 3'(link_valid[bank]);
    end
  end

  assign link_pops = (link_count >= 3'd2) ? 3'd2 : link_count;
  assign link_second = link_read_pointer + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_queue <= '0;
      link_write_pointer <= '0;
      link_read_pointer <= '0;
      link_count <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (link_valid[bank]) begin
          link_queue[link_slot[bank]] <= {link_page[bank], link_next[bank]};
        end
      end
      link_write_pointer <= link_write_pointer + 2'(link_push_count);
      link_read_pointer <= link_read_pointer + 2'(link_pops);
      link_count <= link_count + link_push_count - link_pops;
    end
  end

  // link writers: two page closes, two bank links, tail append, reader page
  logic [LINK_PORTS-1:0] link_port_valid;
  logic [LINK_PORTS-1:0][PAGE_W-1:0] link_port_page;
  logic [LINK_PORTS-1:0][PAGE_W-1:0] link_port_next;

  always_comb begin
    link_port_valid[0] = close_pop && close_head.link_valid;
    link_port_page[0] = close_head.page;
    link_port_next[0] = close_head.next;
    link_port_valid[1] = close_pop_second && close_second.link_valid;
    link_port_page[1] = close_second.page;
    link_port_next[1] = close_second.next;
    link_port_valid[2] = link_pops != '0;
    link_port_page[2] = link_queue[link_read_pointer].page;
    link_port_next[2] = link_queue[link_read_pointer].next;
    link_port_valid[3] = link_pops == 3'd2;
    link_port_page[3] = link_queue[link_second].page;
    link_port_next[3] = link_queue[link_second].next;
    link_port_valid[4] = append_valid;
    link_port_page[4] = free_tail;
    link_port_next[4] = append_first;
    link_port_valid[5] = reader_valid && splice_valid;
    link_port_page[5] = reader_page;
    link_port_next[5] = splice_chain.head;
  end

  // write decode, one link writer per page at a time
  logic [PAGES-1:0] link_write;
  logic [PAGES-1:0][PAGE_W-1:0] link_value;
  logic [PAGES-1:0] meta_write_head;
  logic [PAGES-1:0] meta_write_second;

  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      link_write[page] = 1'b0;
      link_value[page] = '0;
      for (int port = 0; port < LINK_PORTS; port++) begin
        if (link_port_valid[port] && link_port_page[port] == PAGE_W'(page)) begin
          link_write[page] = 1'b1;
          link_value[page] = link_value[page] | link_port_next[port];
        end
      end
      meta_write_head[page] = close_pop && close_head.page == PAGE_W'(page);
      meta_write_second[page] = close_pop_second && close_second.page == PAGE_W'(page);
    end
  end

  // link table, reset to one list through every page
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int page = 0; page < PAGES; page++) begin
        link[page] <= PAGE_W'(page + 1);
      end
    end else begin
      for (int page = 0; page < PAGES; page++) begin
        if (link_write[page]) begin
          link[page] <= link_value[page];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_lane <= '0;
      last_word <= '0;
    end else begin
      // A kept page can be closed at one fragment's end and again by the
      // next slot, so both closes may leave the queue together. The second
      // is the later and wins.
      for (int page = 0; page < PAGES; page++) begin
        if (meta_write_second[page]) begin
          start_lane[page] <= close_second.start_lane;
          last_word[page] <= close_second.last_word;
        end else if (meta_write_head[page]) begin
          start_lane[page] <= close_head.start_lane;
          last_word[page] <= close_head.last_word;
        end
      end
    end
  end

  // free list, count pointer and release queue. The count pointer is never
  // the tail when an allocation takes the page it stands on, so it steps to
  // the new head in the same cycle and never reads a link outside the list.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= '0;
      head_select <= PAGES'(1);
      free_tail <= PAGE_W'(PAGES - 1);
      pool_empty <= 1'b0;
      free_count <= (PAGE_W + 1)'(PAGES - 1);
      count_page <= PAGE_W'(PAGES - 1);
      alloc_last_winner <= '0;
      queue <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      free_head <= free_head_next;
      if (alloc_taken) begin
        head_select <= PAGES'(1) << head_link;
      end
      free_tail <= free_tail_next;
      pool_empty <= pool_empty_next;
      if (alloc_taken) begin
        alloc_last_winner <= alloc_channel;
      end
      if (counting) begin
        count_page <= link[count_page];
      end
      free_count <= free_count + (PAGE_W + 1)'(counting) - (PAGE_W + 1)'(alloc_taken);

      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_release_valid[bank]) begin
          queue[push_slot[bank]] <= bank_release[bank];
        end
      end
      queue_write_pointer <= queue_write_pointer + 4'(push_count);
      queue_read_pointer <= queue_read_pointer + 4'(splice_valid);
      queue_count <= queue_count + 5'(push_count) - 5'(splice_valid);
    end
  end

  // Metadata read for the reader. Each copy of the walk page selects in its
  // own slice of 16 pages, and the copy whose upper bits name that slice
  // gives the result.
  localparam int SLICE_PAGES = PAGES / META_COPIES;
  localparam int SLICE_W = $clog2(SLICE_PAGES);

  page_meta_t [META_COPIES-1:0] slice_meta;
  logic [META_COPIES-1:0] slice_hit;

  for (genvar slice = 0; slice < META_COPIES; slice++) begin : g_meta_slice
    logic [SLICE_PAGES-1:0][PAGE_W-1:0] slice_link;
    logic [SLICE_PAGES-1:0][1:0] slice_start_lane;
    logic [SLICE_PAGES-1:0][3:0] slice_last_word;
    logic [SLICE_W-1:0] offset;

    assign slice_link = link[slice * SLICE_PAGES +: SLICE_PAGES];
    assign slice_start_lane = start_lane[slice * SLICE_PAGES +: SLICE_PAGES];
    assign slice_last_word = last_word[slice * SLICE_PAGES +: SLICE_PAGES];
    assign offset = meta_page[slice][SLICE_W-1:0];

    assign slice_hit[slice] = (meta_page[slice][PAGE_W-1:SLICE_W] == (PAGE_W - SLICE_W)'(slice));
    assign slice_meta[slice].next = slice_link[offset];
    assign slice_meta[slice].start_lane = slice_start_lane[offset];
    assign slice_meta[slice].last_word = slice_last_word[offset];
  end

  always_comb begin
    meta = '0;
    for (int slice = 0; slice < META_COPIES; slice++) begin
      if (slice_hit[slice]) begin
        meta = meta | slice_meta[slice];
      end
    end
  end

  // pool invariants
  logic link_conflict;

  always_comb begin
    link_conflict = 1'b0;
    for (int first = 0; first < LINK_PORTS; first++) begin
      for (int second = first + 1; second < LINK_PORTS; second++) begin
        if (link_port_valid[first] && link_port_valid[second] && link_port_page[first] == link_port_page[second]) begin
          link_conflict = 1'b1;
        end
      end
    end
  end

  // a link or metadata write of the page still waiting in a queue
  function automatic logic link_waiting(input logic [PAGE_W-1:0] page);
    logic [3:0] close_index;
    logic [1:0] link_index;
    logic found;
    found = 1'b0;
    for (int offset = 0; offset < CLOSE_DEPTH; offset++) begin
      close_index = close_read_pointer + 4'(offset);
      if (5'(offset) < close_count && close_queue[close_index].link_valid && close_queue[close_index].page == page) begin
        found = 1'b1;
      end
    end
    for (int offset = 0; offset < LINK_DEPTH; offset++) begin
      link_index = link_read_pointer + 2'(offset);
      if (3'(offset) < link_count && link_queue[link_index].page == page) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic meta_waiting(input logic [PAGE_W-1:0] page);
    logic [3:0] close_index;
    logic found;
    found = 1'b0;
    for (int offset = 0; offset < CLOSE_DEPTH; offset++) begin
      close_index = close_read_pointer + 4'(offset);
      if (5'(offset) < close_count && close_queue[close_index].page == page) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!link_conflict)
        else $error("two link writes to one page in a cycle");
      assert (5'(push_count) <= release_queue_free)
        else $error("release queue overflow");
      assert (!(alloc_taken && free_head == count_page) || counting)
        else $error("count pointer left behind the head");
      assert (free_count <= (PAGE_W + 1)'(PAGES - 1))
        else $error("free count above the usable pages");
      assert (!(alloc_taken && pool_empty))
        else $error("allocation from an empty free list");
      assert (pool_empty == (free_head == free_tail))
        else $error("empty flag out of step with the free list");
      assert (pool_empty_next == (free_head_next == free_tail_next))
        else $error("next empty flag out of step with the next head and tail");
      assert (head_select == PAGES'(1) << free_head)
        else $error("one-hot head out of step with the head");
      assert (close_count_next <= 5'(CLOSE_BOUND))
        else $error("page close queue beyond its bound");
      assert (close_hold_next == (close_count_next >= 5'(CLOSE_HOLD)))
        else $error("crossbar hold out of step with the page close queue");
      assert (4'(link_count) + 4'(link_push_count) - 4'(link_pops) <= 4'(LINK_DEPTH))
        else $error("bank link queue overflow");
      assert (!(alloc_taken && link_waiting(free_head)))
        else $error("allocation read a link whose write is still queued");
      assert (!(counting && link_waiting(count_page)))
        else $error("count pointer read a link whose write is still queued");
      assert (!(append_valid && link_waiting(free_tail)))
        else $error("tail append ahead of a queued link write");
      assert (!(reader_valid && splice_valid && link_waiting(reader_page)))
        else $error("reader page link ahead of a queued link write");
      assert (splice_valid == (queue_count != '0))
        else $error("splice valid out of step with the release queue");
      assert (!splice_valid || splice_chain == queue[queue_read_pointer])
        else $error("oldest chain register differs from the queue's oldest entry");
    end
  end

  // Every bank link is written by the second cycle after its push, and the
  // reader's walk never takes metadata or a link that was read while a
  // write to its page was still queued.
  assert property (@(posedge clk) disable iff (!rst_n) (4'(link_count) - 4'($past(link_push_count))) <= 4'd2)
    else $error("bank link waited beyond two cycles");
  assert property (@(posedge clk) disable iff (!rst_n) meta_used |-> !$past(meta_waiting(meta_page[0]) || link_waiting(meta_page[0])))
    else $error("reader took page metadata whose write was still queued");

endmodule
