// AXI4-Lite register block on cfg_clk. One write and one read can be
// outstanding, each answered in the cycle after it is taken. Configuration
// leaves as levels and the counters are read straight from their core flops,
// both over timed paths because clk_cfg and clk_core come from one source.
module urm_registers
  import urm_pkg::*;
(
  input  logic scan_en,
  input  logic clk,
  input  logic rst_n,

  // AXI4-Lite
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,

  // configuration
  output logic [12:0] max_frame_bytes,
  output logic [15:0] age_tick,
  output logic [CHANNELS-1:0][7:0] wrr_weight,
  output logic counter_clear,

  // counters and status
  input  logic [CHANNELS-1:0][31:0] frame_count,
  input  logic [CHANNELS-1:0][31:0] byte_count,
  input  logic [CHANNELS-1:0][31:0] drop_count,
  input  logic [31:0] aged_count,
  input  logic [PAGE_W:0] free_pages,
  input  logic [CHANNELS-1:0][6:0] queue_level,
  input  logic contexts_ready,
  input  logic uplink_running
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] MAX_FRAME_WORD = 10'h001;
  localparam logic [9:0] WRR_WEIGHT_WORD = 10'h002;
  localparam logic [9:0] AGE_TICK_WORD = 10'h003;
  localparam logic [9:0] CONTROL_WORD = 10'h004;
  localparam logic [9:0] STATUS_WORD = 10'h005;
  localparam logic [9:0] QUEUE_LEVEL_WORD = 10'h006;
  localparam logic [9:0] AGED_DROPS_WORD = 10'h007;

  localparam logic [31:0] ID_VALUE = 32'h55524D01;
  localparam logic [12:0] MAX_FRAME_LIMIT = 13'(MAX_FRAME_CAP);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // write channel
  logic write_take;
  logic [9:0] write_word;
  logic write_mapped;
  logic [31:0] write_merged;

  // Address bits [1:0] are not decoded. Words 0x000 to 0x01C and the three
  // counters of each channel at 0x100 + 0x10 n are mapped.
  assign write_take = rst_n && s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid;
  assign s_axil_awready = write_take;
  assign s_axil_wready = write_take;
  assign write_word = s_axil_awaddr[11:2];
  assign write_mapped = (write_word[9:3] == 7'd0) || ((write_word[9:4] == 6'h04) && (write_word[1:0] != 2'd3));

  // MAX_FRAME after byte strobes, before the cap
  always_comb begin
    write_merged = {19'd0, max_frame_bytes};
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (s_axil_wstrb[byte_index]) begin
        write_merged[8*byte_index +: 8] = s_axil_wdata[8*byte_index +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_take) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // configuration registers
  // No asynchronous reset here. An asynchronous clear would change these
  // levels between clk_core edges, where the core's paths are not timed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_frame_bytes <= 13'(MAX_FRAME_RESET);
    end else if (write_take && (write_word == MAX_FRAME_WORD)) begin
      if (write_merged > 32'(MAX_FRAME_CAP)) begin
        max_frame_bytes <= MAX_FRAME_LIMIT;
      end else begin
        max_frame_bytes <= write_merged[12:0];
      end
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_weight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wrr_weight[channel] <= 8'd1;
      end else if (write_take && (write_word == WRR_WEIGHT_WORD) && s_axil_wstrb[channel]) begin
        wrr_weight[channel] <= s_axil_wdata[8*channel +: 8];
      end
    end
  end

  for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_age_tick
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age_tick[8*byte_index +: 8] <= byte_index == 1 ? 8'h04 : 8'h00;
      end else if (write_take && (write_word == AGE_TICK_WORD) && s_axil_wstrb[byte_index]) begin
        age_tick[8*byte_index +: 8] <= s_axil_wdata[8*byte_index +: 8];
      end
    end
  end

  // The clear goes out as a one-cycle pulse, not as a toggle. A toggle would
  // return to 0 in a cfg reset and clear the counters by itself. The pulse
  // has no asynchronous reset either, so that a cfg reset cannot cut it
  // before the core has sampled it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_take && (write_word == CONTROL_WORD) && s_axil_wstrb[0] && s_axil_wdata[0];
    end
  end

  // read channel
  logic read_take;
  logic [9:0] read_word;
  logic read_mapped;
  logic [1:0] read_channel;
  logic [31:0] read_value;
  logic [1:0] read_resp;

  assign s_axil_arready = rst_n && !s_axil_rvalid;
  assign read_take = s_axil_arvalid && s_axil_arready;
  assign read_word = s_axil_araddr[11:2];
  assign read_mapped = (read_word[9:3] == 7'd0) || ((read_word[9:4] == 6'h04) && (read_word[1:0] != 2'd3));
  assign read_channel = read_word[3:2];

  always_comb begin
    read_value = '0;
    read_resp = RESP_OKAY;
    if (read_word[9:6] == 4'h1) begin
      case (read_word[1:0])
        2'd0: read_value = frame_count[read_channel];
        2'd1: read_value = byte_count[read_channel];
        2'd2: read_value = drop_count[read_channel];
        default: read_value = '0;
      endcase
    end else begin
      case (read_word)
        ID_WORD: read_value = ID_VALUE;
        MAX_FRAME_WORD: read_value = {19'd0, max_frame_bytes};
        WRR_WEIGHT_WORD: read_value = wrr_weight;
        AGE_TICK_WORD: read_value = {16'd0, age_tick};
        STATUS_WORD: read_value = {22'd0, uplink_running, contexts_ready, free_pages};
        QUEUE_LEVEL_WORD: read_value = {1'b0, queue_level[3], 1'b0, queue_level[2], 1'b0, queue_level[1], 1'b0, queue_level[0]};
        AGED_DROPS_WORD: read_value = aged_count;
        default: read_value = '0;
      endcase
    end
    if (!read_mapped) begin
      read_value = '0;
      read_resp = RESP_SLVERR;
    end
  end

  // read data register
  logic read_clk;

  urm_clock_gate u_clock_gate_read (
    .clk(clk),
    .enable(read_take),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_resp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_take) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
