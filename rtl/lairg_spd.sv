module lairg_spd
  import lairg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    key_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [KEY_WIDTH-1:0]    key_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    key_ready,
  output logic                    result_valid,
  output logic [RESULT_WIDTH-1:0] result_data,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic                    ring_in_sop,
  input  logic [31:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_sop,
  output logic [31:0]             ring_out_data,
  input  logic [7:0]              ring_node_id,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]             scan_out
);

  // key bits 319:316 are reserved, and scan_in is read only by the stitched chains

  // only four rule lanes are built
  if (RULE_LANES != 4) begin : g_rule_lanes_check
    $error("RULE_LANES %0d is not built, only 4", RULE_LANES);
  end

  logic                          reset_early;
  logic                          reset;
  logic                          ring_rst;
  logic                          toggle_rst;
  logic                          ring_rst_seen;
  logic                          core_rst_seen;
  logic                          word_toggle;
  logic                          word_sop;
  logic [31:0]                   word_data;
  logic                          token_request;
  logic [TABLE_WIDTH-1:0]        token_table;
  logic [INDEX_WIDTH-1:0]        token_index;
  logic                          token_grant;
  logic [NODE_WIDTH-1:0]         node_hold;
  logic [RULE_WIDTH-1:0]         rule_hold;
  logic [POLICY_WIDTH-1:0]       policy_hold;
  logic                          node_written;
  logic                          rule_written;
  logic                          policy_written;
  logic [LEVELS:0]               level_written;
  logic                          scan_valid;
  logic                          scan_hit;
  logic [POLICY_INDEX_WIDTH-1:0] scan_index;

  logic                                 entry_key_valid;
  logic                                 entry_token_valid;

  // index 0 is the root, or the key entry for the key stage, and k is level k
  logic [LEVELS:0]                      node_key_valid;
  logic [LEVELS:0]                      node_token_valid;
  logic [LEVELS:0][SLOT_WIDTH-1:0]      slot;
  logic [LEVELS:0][NODE_BITS-1:0]       node;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][3:0]                 nibble0;
  logic [LEVELS:0][3:0]                 nibble1;
  logic [LEVELS:0][4:0]                 size0;
  logic [LEVELS:0][4:0]                 size1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NODE_WIDTH-1:0]                leaf;

  assign scan_out = '0;

  // resets
  lairg_reset_sync #(
    .STAGES(3)
  ) u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_early(reset_early),
    .reset(reset)
  );

  lairg_reset_sync #(
    .STAGES(3)
  ) u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .reset_early(ring_rst),
    .reset(toggle_rst)
  );

  lairg_sync #(
    .STAGES(2),
    .WIDTH(1)
  ) u_ring_reset_to_core_sync (
    .clk(clk),
    .d(ring_rst),
    .q(ring_rst_seen)
  );

  lairg_sync #(
    .STAGES(2),
    .WIDTH(1)
  ) u_core_reset_to_ring_sync (
    .clk(ring_clk),
    .d(reset),
    .q(core_rst_seen)
  );

  // table writes
  lairg_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .toggle_rst(toggle_rst),
    .core_rst_seen(core_rst_seen),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_node_id(ring_node_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .word_toggle(word_toggle),
    .word_sop(word_sop),
    .word_data(word_data)
  );

  lairg_write_assembler u_write_assembler (
    .clk(clk),
    .rst(reset),
    .ring_rst_seen(ring_rst_seen),
    .word_toggle(word_toggle),
    .word_sop(word_sop),
    .word_data(word_data),
    .token_request(token_request),
    .token_table(token_table),
    .token_index(token_index),
    .token_grant(token_grant),
    .node_hold(node_hold),
    .rule_hold(rule_hold),
    .policy_hold(policy_hold),
    .node_written(node_written),
    .rule_written(rule_written),
    .policy_written(policy_written)
  );

  // one node token is in flight at a time
  assign node_written = |level_written;

  // west key port
  lairg_key_entry u_key_entry (
    .clk(clk),
    .reset_early(reset_early),
    .reset(reset),
    .scan_en(scan_en),
    .key_valid(key_valid),
    .key_data(key_data[SLOT_WIDTH-1:0]),
    .key_ready(key_ready),
    .token_request(token_request),
    .token_table(token_table),
    .token_index(token_index),
    .token_grant(token_grant),
    .slot_key_valid(entry_key_valid),
    .slot_token_valid(entry_token_valid),
    .slot(slot[0])
  );

  // tree walk
  lairg_root_stage u_root (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_key_valid(entry_key_valid),
    .in_token_valid(entry_token_valid),
    .in_key(slot[0][CUT_WIDTH-1:0]),
    .in_token_table(slot[0][TOKEN_TABLE_LSB +: TABLE_WIDTH]),
    .node_hold(node_hold),
    .node_written(level_written[0]),
    .out_key_valid(node_key_valid[0]),
    .out_token_valid(node_token_valid[0]),
    .out_node(node[0]),
    .out_nibble0(nibble0[0]),
    .out_nibble1(nibble1[0]),
    .out_size0(size0[0]),
    .out_size1(size1[0])
  );

  lairg_tree_level #(
    .LEVEL(1)
  ) u_level1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_key_valid(node_key_valid[0]),
    .in_token_valid(node_token_valid[0]),
    .in_slot(slot[0]),
    .in_node(node[0]),
    .in_nibble0(nibble0[0]),
    .in_nibble1(nibble1[0]),
    .in_size0(size0[0]),
    .in_size1(size1[0]),
    .node_hold(node_hold),
    .node_written(level_written[1]),
    .out_key_valid(node_key_valid[1]),
    .out_token_valid(node_token_valid[1]),
    .out_slot(slot[1]),
    .out_node(node[1]),
    .out_nibble0(nibble0[1]),
    .out_nibble1(nibble1[1]),
    .out_size0(size0[1]),
    .out_size1(size1[1])
  );

  lairg_tree_level #(
    .LEVEL(2)
  ) u_level2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_key_valid(node_key_valid[1]),
    .in_token_valid(node_token_valid[1]),
    .in_slot(slot[1]),
    .in_node(node[1]),
    .in_nibble0(nibble0[1]),
    .in_nibble1(nibble1[1]),
    .in_size0(size0[1]),
    .in_size1(size1[1]),
    .node_hold(node_hold),
    .node_written(level_written[2]),
    .out_key_valid(node_key_valid[2]),
    .out_token_valid(node_token_valid[2]),
    .out_slot(slot[2]),
    .out_node(node[2]),
    .out_nibble0(nibble0[2]),
    .out_nibble1(nibble1[2]),
    .out_size0(size0[2]),
    .out_size1(size1[2])
  );

  lairg_tree_level #(
    .LEVEL(3)
  ) u_level3 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_key_valid(node_key_valid[2]),
    .in_token_valid(node_token_valid[2]),
    .in_slot(slot[2]),
    .in_node(node[2]),
    .in_nibble0(nibble0[2]),
    .in_nibble1(nibble1[2]),
    .in_size0(size0[2]),
    .in_size1(size1[2]),
    .node_hold(node_hold),
    .node_written(level_written[3]),
    .out_key_valid(node_key_valid[3]),
    .out_token_valid(node_token_valid[3]),
    .out_slot(slot[3]),
    .out_node(node[3]),
    .out_nibble0(nibble0[3]),
    .out_nibble1(nibble1[3]),
    .out_size0(size0[3]),
    .out_size1(size1[3])
  );

  lairg_tree_level #(
    .LEVEL(4)
  ) u_level4 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_key_valid(node_key_valid[3]),
    .in_token_valid(node_token_valid[3]),
    .in_slot(slot[3]),
    .in_node(node[3]),
    .in_nibble0(nibble0[3]),
    .in_nibble1(nibble1[3]),
    .in_size0(size0[3]),
    .in_size1(size1[3]),
    .node_hold(node_hold),
    .node_written(level_written[4]),
    .out_key_valid(node_key_valid[4]),
    .out_token_valid(node_token_valid[4]),
    .out_slot(slot[4]),
    .out_node(node[4]),
    .out_nibble0(nibble0[4]),
    .out_nibble1(nibble1[4]),
    .out_size0(size0[4]),
    .out_size1(size1[4])
  );

  lairg_tree_level #(
    .LEVEL(5)
  ) u_level5 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_key_valid(node_key_valid[4]),
    .in_token_valid(node_token_valid[4]),
    .in_slot(slot[4]),
    .in_node(node[4]),
    .in_nibble0(nibble0[4]),
    .in_nibble1(nibble1[4]),
    .in_size0(size0[4]),
    .in_size1(size1[4]),
    .node_hold(node_hold),
    .node_written(level_written[5]),
    .out_key_valid(node_key_valid[5]),
    .out_token_valid(node_token_valid[5]),
    .out_slot(slot[5]),
    .out_node(node[5]),
    .out_nibble0(nibble0[5]),
    .out_nibble1(nibble1[5]),
    .out_size0(size0[5]),
    .out_size1(size1[5])
  );

  lairg_tree_level #(
    .LEVEL(6)
  ) u_level6 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_key_valid(node_key_valid[5]),
    .in_token_valid(node_token_valid[5]),
    .in_slot(slot[5]),
    .in_node(node[5]),
    .in_nibble0(nibble0[5]),
    .in_nibble1(nibble1[5]),
    .in_size0(size0[5]),
    .in_size1(size1[5]),
    .node_hold(node_hold),
    .node_written(level_written[6]),
    .out_key_valid(node_key_valid[6]),
    .out_token_valid(node_token_valid[6]),
    .out_slot(slot[6]),
    .out_node(node[6]),
    .out_nibble0(nibble0[6]),
    .out_nibble1(nibble1[6]),
    .out_size0(size0[6]),
    .out_size1(size1[6])
  );

  // rule scan
  assign leaf = node_expand(node[LEVELS]);

  lairg_rule_scanner u_scanner (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .in_valid(node_key_valid[LEVELS]),
    .leaf(leaf),
    .src(slot[LEVELS][SOURCE_LSB +: ADDRESS_WIDTH]),
    .dst(slot[LEVELS][DESTINATION_LSB +: ADDRESS_WIDTH]),
    .sport(slot[LEVELS][SOURCE_PORT_LSB +: PORT_WIDTH]),
    .dport(slot[LEVELS][DESTINATION_PORT_LSB +: PORT_WIDTH]),
    .proto(slot[LEVELS][PROTOCOL_LSB +: PROTOCOL_WIDTH]),
    .token_valid(node_token_valid[LEVELS] & (slot[LEVELS][TOKEN_TABLE_LSB +: TABLE_WIDTH] == TABLE_RULE)),
    .token_slot(slot[LEVELS][TOKEN_INDEX_LSB +: SLOT_INDEX_WIDTH]),
    .rule_hold(rule_hold),
    .rule_written(rule_written),
    .out_valid(scan_valid),
    .hit(scan_hit),
    .policy_index(scan_index)
  );

  // policy and result
  lairg_policy_stage u_policy_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .carry_key_valid(node_key_valid[LEVELS]),
    .carry_token_valid(node_token_valid[LEVELS]),
    .carry_data(slot[LEVELS][CARRY_LSB +: CARRY_WIDTH]),
    .scan_valid(scan_valid),
    .scan_hit(scan_hit),
    .scan_index(scan_index),
    .policy_hold(policy_hold),
    .policy_written(policy_written),
    .result_valid(result_valid),
    .result_data(result_data)
  );

endmodule
