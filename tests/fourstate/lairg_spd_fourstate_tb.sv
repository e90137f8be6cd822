`timescale 1ns/1ps

module lairg_spd_fourstate_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic [319:0] key_data = 'x;
  logic         key_ready;
  logic         result_valid;
  logic [55:0]  result_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sop = 1'bx;
  logic [31:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;
  logic [7:0]   ring_node_id = 8'h21;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  int           errors = 0;
  int           checked = 0;

  lairg_spd dut (.*);

  always #0.5 clk = ~clk;
  always #5.015 ring_clk = ~ring_clk;

  // control outputs must be known once both resets have acted
  task automatic check_controls(input string phase);
    checked++;
    if ((^{key_ready, result_valid, ring_out_valid, ring_out_sop}) === 1'bx) begin
      errors++;
      $display("unknown control output %s at %0t: key_ready=%b result_valid=%b ring_out_valid=%b ring_out_sop=%b",
               phase, $time, key_ready, result_valid, ring_out_valid, ring_out_sop);
    end
  endtask

  initial begin
    #60;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // idle after reset, tables never written
    repeat (40) begin
      @(negedge clk);
      check_controls("idle");
    end

    // offered keys walk tables that hold nothing known
    key_valid = 1'b1;
    key_data = '0;
    repeat (80) begin
      @(negedge clk);
      check_controls("keys");
    end
    key_valid = 1'b0;

    // a word for another node passes through
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sop = 1'b1;
    ring_in_data = 32'h7700_0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'bx;
    ring_in_data = 'x;
    repeat (100) begin
      @(negedge clk);
      check_controls("ring");
    end

    if (errors == 0)
      $display("FOURSTATE PASS: %0d samples, no unknown control output", checked);
    else
      $display("FOURSTATE FAIL: %0d of %0d samples unknown", errors, checked);
    $finish;
  end

endmodule
