// Page pool: the link table and page metadata in flops, and the free list
// linked through the same table. Allocation pops the head page, one a cycle,
// and never the tail, which stays in the list as its anchor. Each cycle the
// reader's freed page and the oldest chain of the 16-entry release queue are
// appended at the tail, the chain whole. A count pointer follows the list
// behind the appends and counts each page it passes, because a chain does not
// carry its length.
module urm_page_pool
  import urm_pkg::*;
(
  // the pool has no register group wide enough for a clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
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
  input  logic [META_COPIES-1:0][PAGE_W-1:0] meta_page,
  output page_meta_t meta,
  output logic [PAGE_W:0] free_pages
);

  localparam int QUEUE_DEPTH = 16;
  localparam int LINK_PORTS = CHANNELS + BANKS + 2;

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

  // appends: the reader's page first, then the oldest chain
  release_t splice_chain;
  logic splice_valid;
  logic append_valid;
  logic [PAGE_W-1:0] append_first;

  assign splice_chain = queue[queue_read_pointer];
  assign splice_valid = queue_count != '0;
  assign append_valid = reader_release_valid || splice_valid;
  assign append_first = reader_release_valid ? reader_release_page : splice_chain.head;

  // count pointer
  logic counting;

  assign counting = count_page != free_tail;

  // The empty flag is registered from the next head and tail, so that it
  // still equals head == tail while allocation and the intakes' cut decision
  // start from a flop. Each intake registers it again with its spare.
  logic [PAGE_W-1:0] free_head_next;
  logic [PAGE_W-1:0] free_tail_next;

  assign free_head_next = alloc_taken ? link[free_head] : free_head;

  always_comb begin
    if (splice_valid) begin
      free_tail_next = splice_chain.tail;
    end else if (reader_release_valid) begin
      free_tail_next = reader_release_page;
    end else begin
      free_tail_next = free_tail;
    end
  end

  // Both outcomes of the allocation are compared with the next tail, and
  // the grant selects between them at the end.
  logic empty_after_alloc;
  logic empty_without_alloc;

  assign empty_after_alloc = link[free_head] == free_tail_next;
  assign empty_without_alloc = free_head == free_tail_next;
  assign pool_empty_next = alloc_taken ? empty_after_alloc : empty_without_alloc;

  // link writers: page close, banks, tail append, reader page
  logic [LINK_PORTS-1:0] link_port_valid;
  logic [LINK_PORTS-1:0][PAGE_W-1:0] link_port_page;
  logic [LINK_PORTS-1:0][PAGE_W-1:0] link_port_next;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      link_port_valid[channel] = page_close_valid[channel] && page_close[channel].link_valid;
      link_port_page[channel] = page_close[channel].page;
      link_port_next[channel] = page_close[channel].next;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      link_port_valid[CHANNELS + bank] = link_valid[bank];
      link_port_page[CHANNELS + bank] = link_page[bank];
      link_port_next[CHANNELS + bank] = link_next[bank];
    end
    link_port_valid[LINK_PORTS - 2] = append_valid;
    link_port_page[LINK_PORTS - 2] = free_tail;
    link_port_next[LINK_PORTS - 2] = append_first;
    link_port_valid[LINK_PORTS - 1] = reader_release_valid && splice_valid;
    link_port_page[LINK_PORTS - 1] = reader_release_page;
    link_port_next[LINK_PORTS - 1] = splice_chain.head;
  end

  // write decode, one writer per page at a time
  logic [PAGES-1:0] link_write;
  logic [PAGES-1:0][PAGE_W-1:0] link_value;
  logic [PAGES-1:0] meta_write;
  logic [PAGES-1:0][1:0] start_lane_value;
  logic [PAGES-1:0][3:0] last_word_value;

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
    end
  end

  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      meta_write[page] = 1'b0;
      start_lane_value[page] = '0;
      last_word_value[page] = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (page_close_valid[channel] && page_close[channel].page == PAGE_W'(page)) begin
          meta_write[page] = 1'b1;
          start_lane_value[page] = start_lane_value[page] | page_close[channel].start_lane;
          last_word_value[page] = last_word_value[page] | page_close[channel].last_word;
        end
      end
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
      for (int page = 0; page < PAGES; page++) begin
        if (meta_write[page]) begin
          start_lane[page] <= start_lane_value[page];
          last_word[page] <= last_word_value[page];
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
    end
  end

endmodule
