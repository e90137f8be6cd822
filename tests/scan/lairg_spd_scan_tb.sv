`timescale 1ns/1ps

module lairg_spd_scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 128;
  localparam int MAX_CYCLES = 8192;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         key_valid = 1'b0;
  logic [319:0] key_data = '0;
  logic         key_ready;
  logic         result_valid;
  logic [55:0]  result_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sop = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;
  logic [7:0]   ring_node_id = 8'h21;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lairg_spd dut (.*);

  // tester shift rate on both clocks
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  int seed = 1;
  int cycles = 0;
  int failed = 0;
  string label;
  int value;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      label = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(label, value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      label = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(label, value)) begin
        $display("SCAN FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] + PATTERN > cycles)
        cycles = length[chain] + PATTERN;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than %0d flops", MAX_CYCLES - PATTERN);
      $finish;
    end

    // the pattern goes in on the falling edge, and scan_out is read just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        pattern[chain][cycle] = 1'($urandom);
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %2d  length %4d  inverted %0d  %4d bits  ok", chain, length[chain], inverted[chain],
                 compared[chain]);
      end else begin
        failed++;
        $display("chain %2d  length %4d  inverted %0d  %4d bits  %0d wrong, first in cycle %0d", chain,
                 length[chain], inverted[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains shifted in %0d cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
