module lairg_tree_level
  import lairg_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   in_key_valid,
  input  logic                   in_token_valid,
  input  logic [SLOT_WIDTH-1:0]  in_slot,
  input  logic [NODE_BITS-1:0]   in_node,
  input  logic [3:0]             in_nibble0,
  input  logic [3:0]             in_nibble1,
  input  logic [4:0]             in_size0,
  input  logic [4:0]             in_size1,
  input  logic [NODE_WIDTH-1:0]  node_hold,
  output logic                   node_written,
  output logic                   out_key_valid,
  output logic                   out_token_valid,
  output logic [SLOT_WIDTH-1:0]  out_slot,
  output logic [NODE_BITS-1:0]   out_node,
  output logic [3:0]             out_nibble0,
  output logic [3:0]             out_nibble1,
  output logic [4:0]             out_size0,
  output logic [4:0]             out_size1
);

  localparam logic [TABLE_WIDTH-1:0] TABLE_LEVEL = TABLE_WIDTH'(LEVEL);

  logic                   carry;
  logic [TABLE_WIDTH-1:0] token_table;
  logic [BASE_WIDTH-1:0]  token_index;
  logic [BASE_WIDTH-1:0]  child;
  logic                   bank_read;
  logic                   bank_write;
  logic [BASE_WIDTH-1:0]  bank_address;
  logic [NODE_WIDTH-1:0]  bank_data;
  logic                   slot_clk;
  logic                   address_key_valid;
  logic                   address_token_valid;
  logic                   address_carry;
  logic                   node_clk;

  // child address from the cut nibbles that the stage behind selected
  assign carry = in_node[KEPT_LEAF];
  assign token_table = in_slot[TOKEN_TABLE_LSB +: TABLE_WIDTH];
  assign token_index = in_slot[TOKEN_INDEX_LSB +: BASE_WIDTH];
  assign child = in_node[BASE_LSB +: BASE_WIDTH] + child_offset(in_nibble0, in_size0, in_nibble1, in_size1);

  // a leaf is carried through without reading the bank
  assign bank_read = in_key_valid & ~carry;
  assign bank_write = in_token_valid & (token_table == TABLE_LEVEL);
  assign bank_address = bank_write ? token_index : child;
  assign node_written = bank_write;

  lairg_sram_256x64 u_bank (
    .clk(clk),
    .scan_en(scan_en),
    .read(bank_read),
    .write(bank_write),
    .address(bank_address),
    .write_data(node_hold),
    .read_data(bank_data)
  );

  // key stage, loaded as the slot reaches the bank
  lairg_clock_gate u_slot_gate (
    .clk(clk),
    .enable(in_key_valid | in_token_valid),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    out_slot <= in_slot;
  end

  // address stage
  always_ff @(posedge clk) begin
    if (reset) begin
      address_key_valid <= 1'b0;
      address_token_valid <= 1'b0;
    end else begin
      address_key_valid <= in_key_valid;
      address_token_valid <= in_token_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_carry <= carry;
  end

  // node stage, the carried leaf is still held by the stage behind
  lairg_clock_gate u_node_gate (
    .clk(clk),
    .enable(address_key_valid),
    .test_enable(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    out_node <= address_carry ? in_node : node_keep(bank_data);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_key_valid <= 1'b0;
      out_token_valid <= 1'b0;
    end else begin
      out_key_valid <= address_key_valid;
      out_token_valid <= address_token_valid;
    end
  end

  // cut nibbles for the next level, selected from the bank output
  if (LEVEL < LEVELS) begin : g_cut
    always_ff @(posedge node_clk) begin
      out_nibble0 <= cut_nibble(out_slot[CUT_WIDTH-1:0], bank_data[CUT0_INDEX_LSB +: NIBBLE_INDEX_WIDTH]);
      out_nibble1 <= cut_nibble(out_slot[CUT_WIDTH-1:0], bank_data[CUT1_INDEX_LSB +: NIBBLE_INDEX_WIDTH]);
      out_size0 <= cut_size(bank_data[CUT0_WIDTH_LSB +: CUT_SIZE_WIDTH]);
      out_size1 <= cut_size(bank_data[CUT1_WIDTH_LSB +: CUT_SIZE_WIDTH]);
    end
  end else begin : g_last
    assign out_nibble0 = '0;
    assign out_nibble1 = '0;
    assign out_size0 = '0;
    assign out_size1 = '0;
  end

  // one slot at a time, and no read meets a write
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_key_valid && in_token_valid));
      assert (!(bank_read && bank_write));
    end
  end

endmodule
