// Four-state idle run of a urm netlist, judging its outputs for X and Z
`timescale 1ns / 1ps

module urm_xcheck_tb;

  localparam real CORE_PERIOD = 12.86;
  localparam real UP_PERIOD = 12.8;
  localparam real RELEASE_NS = 398.66;
  localparam int SETTLE_EDGES = 10;
  localparam int SWEEP_EDGES = 270;
  localparam int IDLE_EDGES = 400;
  localparam real SWEEP_END_NS = RELEASE_NS + SWEEP_EDGES * CORE_PERIOD;
  localparam real END_NS = SWEEP_END_NS + IDLE_EDGES * CORE_PERIOD;

  // output table
  localparam int S0_TREADY = 0;
  localparam int S1_TREADY = 1;
  localparam int S2_TREADY = 2;
  localparam int S3_TREADY = 3;
  localparam int M_TVALID = 4;
  localparam int M_TLAST = 5;
  localparam int AWREADY = 6;
  localparam int WREADY = 7;
  localparam int BVALID = 8;
  localparam int ARREADY = 9;
  localparam int RVALID = 10;
  localparam int SCAN_OUT = 11;
  localparam int M_TDATA = 12;
  localparam int M_TKEEP = 13;
  localparam int M_TUSER = 14;
  localparam int RDATA = 15;
  localparam int RRESP = 16;
  localparam int BRESP = 17;
  localparam int OUTPUTS = 18;
  localparam int FIRST_DATA = M_TDATA;

  string names [OUTPUTS];
  string clock_names [OUTPUTS];
  int sweep_samples [OUTPUTS];
  int idle_samples [OUTPUTS];
  int valid_samples [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int unknown_invalid [OUTPUTS];
  real first_unknown_ns [OUTPUTS];
  logic last_values [OUTPUTS];

  // clocks
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_up = 1'b0;

  // clk_cfg toggles in the same process as clk_core rises, so that both
  // rising edges fall in one time step as they do in silicon.
  initial begin : core_and_cfg_clocks
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : up_clock
    #3.7;
    forever begin
      clk_up = ~clk_up;
      #(UP_PERIOD / 2.0);
    end
  end

  // resets
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_up_n = 1'b0;

  initial begin : reset_release
    #(RELEASE_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_up_n = 1'b1;
  end

  // The MAC holds off the abort beat until the sweep is over, so that the
  // uplink's data outputs are judged with valid high through that window.
  logic m_axis_tready = 1'b0;

  initial begin : mac_ready
    #(SWEEP_END_NS);
    m_axis_tready = 1'b1;
  end

  // design, in functional mode
  wire [7:0] scan_in = 8'h0;
  wire scan_en = 1'b0;
  wire test_mode = 1'b0;

  `include "urm_dut.svh"

  // tallies
  initial begin : output_table
    names[S0_TREADY] = "s0_axis_tready";
    names[S1_TREADY] = "s1_axis_tready";
    names[S2_TREADY] = "s2_axis_tready";
    names[S3_TREADY] = "s3_axis_tready";
    names[M_TVALID] = "m_axis_tvalid";
    names[M_TLAST] = "m_axis_tlast";
    names[AWREADY] = "s_axil_awready";
    names[WREADY] = "s_axil_wready";
    names[BVALID] = "s_axil_bvalid";
    names[ARREADY] = "s_axil_arready";
    names[RVALID] = "s_axil_rvalid";
    names[SCAN_OUT] = "scan_out";
    names[M_TDATA] = "m_axis_tdata";
    names[M_TKEEP] = "m_axis_tkeep";
    names[M_TUSER] = "m_axis_tuser";
    names[RDATA] = "s_axil_rdata";
    names[RRESP] = "s_axil_rresp";
    names[BRESP] = "s_axil_bresp";
    for (int index = 0; index < OUTPUTS; index++) begin
      clock_names[index] = "clk_cfg";
      sweep_samples[index] = 0;
      idle_samples[index] = 0;
      valid_samples[index] = 0;
      unknown_samples[index] = 0;
      unknown_invalid[index] = 0;
      first_unknown_ns[index] = -1.0;
    end
    for (int index = S0_TREADY; index <= S3_TREADY; index++) begin
      clock_names[index] = "clk_core";
    end
    clock_names[M_TVALID] = "clk_up";
    clock_names[M_TLAST] = "clk_up";
    clock_names[M_TDATA] = "clk_up";
    clock_names[M_TKEEP] = "clk_up";
    clock_names[M_TUSER] = "clk_up";
    clock_names[SCAN_OUT] = "scan_clk";
  end

  // The parity of a vector is X when any of its bits is X or Z.
  task automatic sample(input int index, input logic parity, input logic valid);
    last_values[index] = parity;
    if ($realtime < SWEEP_END_NS) begin
      sweep_samples[index]++;
    end else begin
      idle_samples[index]++;
    end
    if (valid === 1'b1) begin
      valid_samples[index]++;
      if (parity === 1'bx) begin
        unknown_samples[index]++;
        if (first_unknown_ns[index] < 0.0) begin
          first_unknown_ns[index] = $realtime;
        end
      end
    end else if (parity === 1'bx) begin
      unknown_invalid[index]++;
    end
  endtask

  // sampling, on the rising edge of each output's clock
  int core_edges = 0;
  int cfg_edges = 0;
  int up_edges = 0;
  int scan_edges = 0;

  always @(posedge clk_core) begin : core_samples
    if (rst_core_n === 1'b1) begin
      core_edges++;
      if (core_edges > SETTLE_EDGES) begin
        sample(S0_TREADY, s0_axis_tready, 1'b1);
        sample(S1_TREADY, s1_axis_tready, 1'b1);
        sample(S2_TREADY, s2_axis_tready, 1'b1);
        sample(S3_TREADY, s3_axis_tready, 1'b1);
      end
    end
  end

  always @(posedge clk_cfg) begin : cfg_samples
    if (rst_cfg_n === 1'b1) begin
      cfg_edges++;
      if (cfg_edges > SETTLE_EDGES) begin
        sample(AWREADY, s_axil_awready, 1'b1);
        sample(WREADY, s_axil_wready, 1'b1);
        sample(BVALID, s_axil_bvalid, 1'b1);
        sample(ARREADY, s_axil_arready, 1'b1);
        sample(RVALID, s_axil_rvalid, 1'b1);
        sample(RDATA, ^s_axil_rdata, s_axil_rvalid);
        sample(RRESP, ^s_axil_rresp, s_axil_rvalid);
        sample(BRESP, ^s_axil_bresp, s_axil_bvalid);
      end
    end
  end

  always @(posedge clk_up) begin : up_samples
    if (rst_up_n === 1'b1) begin
      up_edges++;
      if (up_edges > SETTLE_EDGES) begin
        sample(M_TVALID, m_axis_tvalid, 1'b1);
        sample(M_TLAST, m_axis_tlast, 1'b1);
        sample(M_TDATA, ^m_axis_tdata, m_axis_tvalid);
        sample(M_TKEEP, ^m_axis_tkeep, m_axis_tvalid);
        sample(M_TUSER, ^m_axis_tuser, m_axis_tvalid);
      end
    end
  end

  always @(posedge scan_clk) begin : scan_samples
    if (rst_core_n === 1'b1) begin
      scan_edges++;
      if (scan_edges > SETTLE_EDGES) begin
        sample(SCAN_OUT, ^scan_out, 1'b1);
      end
    end
  end

  // report
  initial begin : report
    int failures;
    string verdict;
    string first;
    failures = 0;
    #(END_NS);
    $display("reset released at %.2f ns, context sweep window to %.2f ns, idle window to %.2f ns", RELEASE_NS, SWEEP_END_NS, END_NS);
    $display("%-16s %-9s %s", "output", "clock", "samples and verdict");
    for (int index = 0; index < OUTPUTS; index++) begin
      first = "";
      if (first_unknown_ns[index] >= 0.0) begin
        first = $sformatf(" (first at %.2f ns)", first_unknown_ns[index]);
      end
      if (index < FIRST_DATA) begin
        verdict = "PASS";
        if (unknown_samples[index] > 0 || sweep_samples[index] == 0 || idle_samples[index] == 0) begin
          verdict = "FAIL";
          failures++;
        end
        $display("%-16s %-9s sweep %0d, idle %0d, X or Z %0d%s, last %b  %s", names[index], clock_names[index], sweep_samples[index], idle_samples[index], unknown_samples[index], first, last_values[index], verdict);
      end else begin
        verdict = "PASS";
        if (valid_samples[index] == 0) begin
          verdict = "not checked, never valid";
        end
        if (unknown_samples[index] > 0) begin
          verdict = "FAIL";
          failures++;
        end
        $display("%-16s %-9s valid %0d of %0d, X or Z while valid %0d%s, while not valid %0d  %s", names[index], clock_names[index], valid_samples[index], sweep_samples[index] + idle_samples[index], unknown_samples[index], first, unknown_invalid[index], verdict);
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
