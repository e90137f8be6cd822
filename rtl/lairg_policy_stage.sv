module lairg_policy_stage
  import lairg_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           carry_key_valid,
  input  logic                           carry_token_valid,
  input  logic [CARRY_WIDTH-1:0]         carry_data,
  input  logic                           scan_valid,
  input  logic                           scan_hit,
  input  logic [POLICY_INDEX_WIDTH-1:0]  scan_index,
  input  logic [POLICY_WIDTH-1:0]        policy_hold,
  output logic                           policy_written,
  output logic                           result_valid,
  output logic [RESULT_WIDTH-1:0]        result_data
);

  localparam int INDEX_LSB = TOKEN_INDEX_LSB - CARRY_LSB;
  localparam int TABLE_LSB = TOKEN_TABLE_LSB - CARRY_LSB;
  localparam int TAG_OFFSET = TAG_LSB - CARRY_LSB;

  logic [19:14]                  slot_valid;
  logic [19:14]                  token_valid;
  logic [CARRY_WIDTH-1:0]        carry_14;
  logic [CARRY_WIDTH-1:0]        carry_16;
  logic [CARRY_WIDTH-1:0]        carry_18;
  logic                          carry_14_clk;
  logic                          carry_16_clk;
  logic                          carry_18_clk;
  logic                          policy_write;
  logic [POLICY_INDEX_WIDTH-1:0] default_index;
  logic [POLICY_INDEX_WIDTH-1:0] lookup_index;
  logic [POLICY_INDEX_WIDTH-1:0] table_address;
  logic [POLICY_WIDTH-1:0]       table_data;
  logic                          valid_20;
  logic                          valid_21;
  logic                          valid_22;
  logic                          hit_20;
  logic [TAG_WIDTH-1:0]          tag_20;
  logic [POLICY_WIDTH-1:0]       entry_21;
  logic [RESULT_WIDTH-1:0]       result_22;
  logic                          edge_20_clk;
  logic                          edge_21_clk;
  logic                          edge_22_clk;
  logic                          edge_23_clk;

  // slot valid bits from the level 6 node stage to the policy address
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      token_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[18:14], carry_key_valid | carry_token_valid};
      token_valid <= {token_valid[18:14], carry_token_valid};
    end
  end

  // instance and tag, or the token's table and index, every second edge
  lairg_clock_gate u_carry_14_gate (
    .clk(clk),
    .enable(carry_key_valid | carry_token_valid),
    .test_enable(scan_en),
    .gated_clk(carry_14_clk)
  );

  lairg_clock_gate u_carry_16_gate (
    .clk(clk),
    .enable(slot_valid[15]),
    .test_enable(scan_en),
    .gated_clk(carry_16_clk)
  );

  lairg_clock_gate u_carry_18_gate (
    .clk(clk),
    .enable(slot_valid[17]),
    .test_enable(scan_en),
    .gated_clk(carry_18_clk)
  );

  always_ff @(posedge carry_14_clk) begin
    carry_14 <= carry_data;
  end

  always_ff @(posedge carry_16_clk) begin
    carry_16 <= carry_14;
  end

  always_ff @(posedge carry_18_clk) begin
    carry_18 <= carry_16;
  end

  // policy address, a miss reads the instance's default entry
  assign policy_write = token_valid[19] & (carry_18[TABLE_LSB +: TABLE_WIDTH] == TABLE_POLICY);
  assign policy_written = policy_write;
  assign default_index = {DEFAULT_POLICY_PAGE, carry_18[INSTANCE_WIDTH-1:0]};
  assign lookup_index = scan_hit ? scan_index : default_index;
  assign table_address = policy_write ? carry_18[INDEX_LSB +: INDEX_WIDTH] : lookup_index;

  lairg_sram_2048x39 u_table (
    .clk(clk),
    .scan_en(scan_en),
    .read(scan_valid),
    .write(policy_write),
    .address(table_address),
    .write_data(policy_hold),
    .read_data(table_data)
  );

  // result pipeline, edges 20 to 23
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_20 <= 1'b0;
      valid_21 <= 1'b0;
      valid_22 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_20 <= scan_valid;
      valid_21 <= valid_20;
      valid_22 <= valid_21;
      result_valid <= valid_22;
    end
  end

  lairg_clock_gate u_edge_20_gate (
    .clk(clk),
    .enable(scan_valid),
    .test_enable(scan_en),
    .gated_clk(edge_20_clk)
  );

  lairg_clock_gate u_edge_21_gate (
    .clk(clk),
    .enable(valid_20),
    .test_enable(scan_en),
    .gated_clk(edge_21_clk)
  );

  lairg_clock_gate u_edge_22_gate (
    .clk(clk),
    .enable(valid_21),
    .test_enable(scan_en),
    .gated_clk(edge_22_clk)
  );

  lairg_clock_gate u_edge_23_gate (
    .clk(clk),
    .enable(valid_22),
    .test_enable(scan_en),
    .gated_clk(edge_23_clk)
  );

  always_ff @(posedge edge_20_clk) begin
    hit_20 <= scan_hit;
    tag_20 <= carry_18[TAG_OFFSET +: TAG_WIDTH];
  end

  always_ff @(posedge edge_21_clk) begin
    entry_21 <= table_data;
  end

  always_ff @(posedge edge_22_clk) begin
    result_22 <= {hit_20, tag_20, entry_21};
  end

  always_ff @(posedge edge_23_clk) begin
    result_data <= result_22;
  end

  // the scanner's valid matches the slot carried alongside
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (scan_valid == (slot_valid[19] && !token_valid[19]));
    end
  end

endmodule
