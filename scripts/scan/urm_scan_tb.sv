// Shift-mode testbench for a stitched urm netlist
`timescale 1ns / 1ps

module urm_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_CYCLES = 64;
  localparam int RESET_CYCLES = 4;

  int lengths [CHAINS];
  string domains [CHAINS];
  int cycles;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [31:0] patterns [CHAINS];
  bit reset_in_shift;

  // design, in test mode with the functional clocks stopped
  logic rst_n = 1'b0;
  logic shift_enable = 1'b0;
  logic [7:0] scan_in = 8'h0;
  wire clk_core = 1'b0;
  wire clk_cfg = 1'b0;
  wire clk_up = 1'b0;
  wire rst_core_n = rst_n;
  wire rst_cfg_n = rst_n;
  wire rst_up_n = rst_n;
  wire m_axis_tready = 1'b0;
  wire scan_en = shift_enable;
  wire test_mode = 1'b1;

  `include "urm_dut.svh"

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] advance(input logic [31:0] state);
    if (state[0]) begin
      return (state >> 1) ^ 32'h80200003;
    end
    return state >> 1;
  endfunction

  // first delay at which the output repeats the input over at least 32 bits
  function automatic int matching_delay(input int chain);
    bit same;
    for (int delay = 0; delay + 32 <= cycles; delay++) begin
      same = 1'b1;
      for (int index = delay; index < cycles && same; index++) begin
        same = seen[chain][index] === sent[chain][index - delay];
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // chain lengths
  initial begin : setup
    int longest;
    int length;
    string domain;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("no length given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      lengths[chain] = length;
      domain = "?";
      void'($value$plusargs($sformatf("domain%0d=%%s", chain), domain));
      domains[chain] = domain;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      patterns[chain] = 32'h1234567 * (chain + 1) ^ 32'h9e3779b9;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("chains longer than %0d cycles are not supported", MAX_CYCLES - EXTRA_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
  end

  // Inputs change and outputs are sampled at the falling edge of scan_clk,
  // half a period away from the flops. The resets rise there too, because
  // no synchroniser times their release in test mode. As the tester does, we
  // release them with scan_en low and raise scan_en one cycle later.
  initial begin : shift
    repeat (RESET_CYCLES) begin
      @(negedge scan_clk);
    end
    rst_n = 1'b1;
    @(negedge scan_clk);
    shift_enable = 1'b1;
    $display("reset released, scan_en raised at %.1f ns, shifting %0d cycles", $realtime, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        patterns[chain] = advance(patterns[chain]);
        sent[chain][cycle] = patterns[chain][0];
        scan_in[chain] = patterns[chain][0];
      end
    end
    @(negedge scan_clk);
    report();
  end

  // The shift constraints hold every reset inactive while scan_en is high.
  always @(posedge scan_clk) begin
    if (scan_en && !(rst_core_n && rst_cfg_n && rst_up_n)) begin
      $display("reset asserted during shift at %.1f ns", $realtime);
      reset_in_shift = 1'b1;
    end
  end

  // report
  task automatic report();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int mismatches;
      int unknown;
      string verdict;
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        compared++;
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) begin
          unknown++;
        end
        if (seen[chain][cycle] !== sent[chain][cycle - lengths[chain]]) begin
          mismatches++;
        end
      end
      verdict = "PASS";
      if (compared < EXTRA_CYCLES || mismatches > 0 || unknown > 0) begin
        verdict = "FAIL";
        failures++;
      end
      $display("chain %0d %-4s length %4d, bits compared %4d, mismatches %4d, X or Z %4d  %s", chain, domains[chain], lengths[chain], compared, mismatches, unknown, verdict);
      if (mismatches > 0) begin
        int delay;
        delay = matching_delay(chain);
        if (delay < 0) begin
          $display("  chain %0d output repeats its input at no delay", chain);
        end else begin
          $display("  chain %0d output repeats its input at a delay of %0d", chain, delay);
        end
      end
    end
    if (reset_in_shift) begin
      $display("a reset was asserted while scan_en was high");
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  endtask

endmodule
