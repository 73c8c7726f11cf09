// Page pool: the link table and page metadata in flops, and the free list
// linked through the same table. Allocation pops the head page, one a cycle,
// and never the tail, which stays in the list as its anchor. Released chains
// wait in an 8-entry queue, and the walker appends them to the tail one page a
// cycle, so that the free count stays exact without knowing a chain's length.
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
  output logic pool_empty,
  input  logic [CHANNELS-1:0] page_close_valid,
  input  page_close_t [CHANNELS-1:0] page_close,
  input  logic [BANKS-1:0] link_valid,
  input  logic [BANKS-1:0][PAGE_W-1:0] link_page,
  input  logic [BANKS-1:0][PAGE_W-1:0] link_next,
  input  logic [BANKS-1:0] bank_release_valid,
  input  release_t [BANKS-1:0] bank_release,
  input  logic reader_release_valid,
  input  logic [PAGE_W-1:0] reader_release_page,
  output logic [3:0] release_queue_free,
  input  logic [PAGE_W-1:0] meta_page,
  output page_meta_t meta,
  output logic [PAGE_W:0] free_pages
);

  localparam int QUEUE_DEPTH = 8;
  localparam int PUSH_PORTS = BANKS + 1;
  localparam int LINK_PORTS = CHANNELS + BANKS + 1;

  // link table and metadata
  logic [PAGES-1:0][PAGE_W-1:0] link;
  logic [PAGES-1:0][1:0] start_lane;
  logic [PAGES-1:0][3:0] last_word;

  // free list
  logic [PAGE_W-1:0] free_head;
  logic [PAGE_W-1:0] free_tail;
  logic [PAGE_W:0] free_count;

  // release queue and walker
  release_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0] queue_write_pointer;
  logic [2:0] queue_read_pointer;
  logic [3:0] queue_count;
  logic walk_active;
  logic [PAGE_W-1:0] walk_page;

  assign pool_empty = free_head == free_tail;
  assign alloc_page = free_head;
  assign free_pages = free_count;
  assign release_queue_free = 4'(QUEUE_DEPTH) - queue_count;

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

  // release queue pushes, banks first, then the reader
  logic [PUSH_PORTS-1:0] push_valid;
  release_t [PUSH_PORTS-1:0] push_chain;
  logic [PUSH_PORTS-1:0][2:0] push_slot;
  logic [2:0] push_count;

  always_comb begin
    push_valid = {reader_release_valid, bank_release_valid};
    for (int bank = 0; bank < BANKS; bank++) begin
      push_chain[bank] = bank_release[bank];
    end
    push_chain[BANKS].head = reader_release_page;
    push_chain[BANKS].tail = reader_release_page;
    push_count = '0;
    for (int port = 0; port < PUSH_PORTS; port++) begin
      push_slot[port] = queue_write_pointer + push_count;
      push_count = push_count + 3'(push_valid[port]);
    end
  end

  // walker on the oldest chain
  release_t queue_head;
  logic walk_valid;
  logic walk_done;
  logic [PAGE_W-1:0] walk_source;

  assign queue_head = queue[queue_read_pointer];
  assign walk_valid = queue_count != '0;
  assign walk_source = walk_active ? walk_page : queue_head.head;
  assign walk_done = walk_valid && walk_source == queue_head.tail;

  // link writers: page close, banks, walker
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
    link_port_valid[LINK_PORTS - 1] = walk_valid;
    link_port_page[LINK_PORTS - 1] = free_tail;
    link_port_next[LINK_PORTS - 1] = walk_source;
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

  // free list, release queue and walker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= '0;
      free_tail <= PAGE_W'(PAGES - 1);
      free_count <= (PAGE_W + 1)'(PAGES - 1);
      alloc_last_winner <= '0;
      queue <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      walk_active <= 1'b0;
      walk_page <= '0;
    end else begin
      if (alloc_taken) begin
        free_head <= link[free_head];
        alloc_last_winner <= alloc_channel;
      end
      if (walk_valid) begin
        free_tail <= walk_source;
        walk_page <= link[walk_source];
      end
      free_count <= free_count + (PAGE_W + 1)'(walk_valid) - (PAGE_W + 1)'(alloc_taken);
      walk_active <= walk_valid && !walk_done;

      for (int port = 0; port < PUSH_PORTS; port++) begin
        if (push_valid[port]) begin
          queue[push_slot[port]] <= push_chain[port];
        end
      end
      queue_write_pointer <= queue_write_pointer + push_count;
      queue_read_pointer <= queue_read_pointer + 3'(walk_done);
      queue_count <= queue_count + 4'(push_count) - 4'(walk_done);
    end
  end

  // metadata read for the reader
  assign meta.next = link[meta_page];
  assign meta.start_lane = start_lane[meta_page];
  assign meta.last_word = last_word[meta_page];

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
      assert (4'(push_count) <= release_queue_free)
        else $error("release queue overflow");
      assert (free_count <= (PAGE_W + 1)'(PAGES - 1))
        else $error("free count above the usable pages");
      assert (!(alloc_taken && pool_empty))
        else $error("allocation from an empty free list");
    end
  end

endmodule
