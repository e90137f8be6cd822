module lairg_root_stage
  import lairg_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   in_key_valid,
  input  logic                   in_token_valid,
  input  logic [CUT_WIDTH-1:0]   in_key,
  input  logic [TABLE_WIDTH-1:0] in_token_table,
  input  logic [NODE_WIDTH-1:0]  node_hold,
  output logic                   node_written,
  output logic                   out_key_valid,
  output logic                   out_token_valid,
  output logic [NODE_BITS-1:0]   out_node,
  output logic [3:0]             out_nibble0,
  output logic [3:0]             out_nibble1,
  output logic [4:0]             out_size0,
  output logic [4:0]             out_size1
);

  logic [INSTANCE_WIDTH-1:0]            instance_field;
  logic [INSTANCES-1:0]                 instance_select;
  logic                                 root_write;
  logic [INSTANCES-1:0][NODE_BITS-1:0]  masked;
  logic [NODE_BITS-1:0]                 selected;
  logic                                 node_clk;

  // the instance of a key, or the entry of a root token
  assign instance_field = in_key[INSTANCE_LSB +: INSTANCE_WIDTH];

  always_comb begin
    for (int entry = 0; entry < INSTANCES; entry++) begin
      instance_select[entry] = instance_field == INSTANCE_WIDTH'(entry);
    end
  end

  // root write at edge 1 of the token
  assign root_write = in_token_valid & (in_token_table == TABLE_ROOT);
  assign node_written = root_write;

  for (genvar entry = 0; entry < INSTANCES; entry++) begin : g_entry
    logic                 entry_clk;
    logic [NODE_BITS-1:0] root;

    lairg_clock_gate u_entry_gate (
      .clk(clk),
      .enable(root_write & instance_select[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      root <= node_keep(node_hold);
    end

    // root selection by the one-hot instance
    assign masked[entry] = root & {NODE_BITS{instance_select[entry]}};
  end

  always_comb begin
    selected = '0;
    for (int entry = 0; entry < INSTANCES; entry++) begin
      selected = selected | masked[entry];
    end
  end

  // root node and the level 1 cut nibbles at edge 1
  lairg_clock_gate u_node_gate (
    .clk(clk),
    .enable(in_key_valid),
    .test_enable(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    out_node <= selected;
    out_nibble0 <= cut_nibble(in_key, selected[CUT0_INDEX_LSB +: NIBBLE_INDEX_WIDTH]);
    out_nibble1 <= cut_nibble(in_key, selected[CUT1_INDEX_LSB +: NIBBLE_INDEX_WIDTH]);
    out_size0 <= cut_size(selected[CUT0_WIDTH_LSB +: CUT_SIZE_WIDTH]);
    out_size1 <= cut_size(selected[CUT1_WIDTH_LSB +: CUT_SIZE_WIDTH]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_key_valid <= 1'b0;
      out_token_valid <= 1'b0;
    end else begin
      out_key_valid <= in_key_valid;
      out_token_valid <= in_token_valid;
    end
  end

  // the slot register holds one slot at a time
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_key_valid && in_token_valid));
    end
  end

endmodule
