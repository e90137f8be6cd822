module lairg_write_data_hold
  import lairg_pkg::*;
(
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n
);

  // checks start once both reset inputs have been low together for four edges of their clocks
  logic [2:0] core_reset_edges = '0;
  logic [2:0] ring_reset_edges = '0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    core_reset_edges <= rst_n ? 3'd0 : core_reset_edges + 3'(core_reset_edges != 3'd4);
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_edges <= ring_rst_n ? 3'd0 : ring_reset_edges + 3'(ring_reset_edges != 3'd4);
  end

  always_ff @(posedge clk) begin
    armed <= armed | (core_reset_edges == 3'd4 && ring_reset_edges == 3'd4);
  end

  // write enables at the macro pins
  logic [LEVELS-1:0] bank_write;
  logic [3:0]        rule_write_a;
  logic [3:0]        rule_write_b;
  logic [3:0]        rule_write_c;
  logic              policy_write;

  assign bank_write = {u_level6.u_bank.write_enable, u_level5.u_bank.write_enable, u_level4.u_bank.write_enable,
                       u_level3.u_bank.write_enable, u_level2.u_bank.write_enable, u_level1.u_bank.write_enable};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign rule_write_a[lane] = u_scanner.g_lane[lane].u_rule_a.write_enable;
    assign rule_write_b[lane] = u_scanner.g_lane[lane].u_rule_b.write_enable;
    assign rule_write_c[lane] = u_scanner.g_lane[lane].u_rule_c.write_enable;
  end

  assign policy_write = u_policy_stage.u_table.write_enable;

  // holding register bits wired to the write-data pins; part c pins 127:101 are tied low
  logic [NODE_WIDTH-1:0]   node_register;
  logic [127:0]            rule_register_a;
  logic [127:0]            rule_register_b;
  logic [100:0]            rule_register_c;
  logic [POLICY_WIDTH-1:0] policy_register;

  assign node_register = u_write_assembler.node_hold;
  assign rule_register_a = u_write_assembler.rule_stored[127:0];
  assign rule_register_b = u_write_assembler.rule_stored[255:128];
  assign rule_register_c = u_write_assembler.rule_stored[356:256];
  assign policy_register = u_write_assembler.policy_hold;

  // A macro samples we_in and wd_in at the clk edge that ends the cycle in which its token's valid
  // bit reaches the wrapper: edge 2k of the token's slot for level k, edge 14 for the rule macros and
  // edge 20 for the policy table. The holding register must not load at that edge, so the write enable
  // and the data are registered at it and the data is compared with the register one edge later.
  logic [LEVELS-1:0]       bank_write_seen = '0;
  logic [3:0]              rule_write_a_seen = '0;
  logic [3:0]              rule_write_b_seen = '0;
  logic [3:0]              rule_write_c_seen = '0;
  logic                    policy_write_seen = 1'b0;
  logic [NODE_WIDTH-1:0]   node_seen;
  logic [127:0]            rule_seen_a;
  logic [127:0]            rule_seen_b;
  logic [100:0]            rule_seen_c;
  logic [POLICY_WIDTH-1:0] policy_seen;

  always_ff @(posedge clk) begin
    bank_write_seen <= armed ? bank_write : '0;
    rule_write_a_seen <= armed ? rule_write_a : '0;
    rule_write_b_seen <= armed ? rule_write_b : '0;
    rule_write_c_seen <= armed ? rule_write_c : '0;
    policy_write_seen <= armed & policy_write;
    node_seen <= node_register;
    rule_seen_a <= rule_register_a;
    rule_seen_b <= rule_register_b;
    rule_seen_c <= rule_register_c;
    policy_seen <= policy_register;
  end

  // write data steady across every writing edge
  always_ff @(posedge clk) begin
    if (|bank_write_seen) begin
      node_steady: assert (node_register == node_seen);
    end
    if (|rule_write_a_seen) begin
      rule_a_steady: assert (rule_register_a == rule_seen_a);
    end
    if (|rule_write_b_seen) begin
      rule_b_steady: assert (rule_register_b == rule_seen_b);
    end
    if (|rule_write_c_seen) begin
      rule_c_steady: assert (rule_register_c == rule_seen_c);
    end
    if (policy_write_seen) begin
      policy_steady: assert (policy_register == policy_seen);
    end
  end

endmodule

bind lairg_spd lairg_write_data_hold u_write_data_hold (
  .clk(clk),
  .ring_clk(ring_clk),
  .rst_n(rst_n),
  .ring_rst_n(ring_rst_n)
);
