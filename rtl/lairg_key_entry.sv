module lairg_key_entry
  import lairg_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_early,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        key_valid,
  input  logic [SLOT_WIDTH-1:0]       key_data,
  output logic                        key_ready,
  input  logic                        token_request,
  input  logic [TABLE_WIDTH-1:0]      token_table,
  input  logic [INDEX_WIDTH-1:0]      token_index,
  output logic                        token_grant,
  output logic                        slot_key_valid,
  output logic                        slot_token_valid,
  output logic [SLOT_WIDTH-1:0]       slot
);

  logic                      in_reset;
  logic                      key_accept;
  logic                      slot_taken;
  logic                      grant_next;
  logic                      ready_next;
  logic [TOKEN_WIDTH-1:0]    carry_next;
  logic [SLOT_WIDTH-1:0]     slot_next;
  logic                      slot_clk;

  // slot choice, a token first whenever the next edge is free
  assign in_reset = reset_early | reset;
  assign key_accept = key_valid & key_ready;
  assign slot_taken = key_accept | token_grant;
  assign grant_next = token_request & ~slot_taken;
  assign ready_next = ~token_request & ~slot_taken;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      key_ready <= 1'b0;
      token_grant <= 1'b0;
    end else begin
      key_ready <= ready_next;
      token_grant <= grant_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_key_valid <= 1'b0;
      slot_token_valid <= 1'b0;
    end else begin
      slot_key_valid <= key_accept;
      slot_token_valid <= token_grant;
    end
  end

  // a token takes the place of instance and tag
  assign carry_next = token_grant ? {token_table, token_index} : key_data[CARRY_LSB +: TOKEN_WIDTH];
  assign slot_next = {key_data[SLOT_WIDTH-1:CARRY_LSB+TOKEN_WIDTH], carry_next, key_data[CARRY_LSB-1:0]};

  // key register, loaded only when a slot is taken, with at most the token choice in front of it
  lairg_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_taken),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= slot_next;
  end

  // slot rules
  always_ff @(posedge clk) begin
    if (!in_reset) begin
      assert (!(key_ready && token_grant));
      assert (!(slot_taken && (slot_key_valid || slot_token_valid)));
    end
  end

endmodule
