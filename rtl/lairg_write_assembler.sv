module lairg_write_assembler
  import lairg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    ring_rst_seen,
  input  logic                    word_toggle,
  input  logic                    word_sop,
  input  logic [31:0]             word_data,
  output logic                    token_request,
  output logic [TABLE_WIDTH-1:0]  token_table,
  output logic [INDEX_WIDTH-1:0]  token_index,
  input  logic                    token_grant,
  output logic [NODE_WIDTH-1:0]   node_hold,
  output logic [RULE_WIDTH-1:0]   rule_hold,
  output logic [POLICY_WIDTH-1:0] policy_hold,
  input  logic                    node_written,
  input  logic                    rule_written,
  input  logic                    policy_written
);

  localparam logic [TABLE_WIDTH-1:0] TABLE_LAST_LEVEL = TABLE_WIDTH'(LEVELS);

  // a rule keeps parts a and b and the low 101 bits of part c
  localparam int RULE_STORED = 357;
  localparam int BUFFER_WORDS = 11;

  logic                          toggle_synced;
  logic                          toggle_seen;
  logic                          capture;
  logic                          captured_valid;
  logic                          captured_sop;
  logic [31:0]                   captured_data;
  logic                          header;
  logic [TABLE_WIDTH-1:0]        header_table;
  logic                          data_word;
  logic                          frame_open;
  logic [TABLE_WIDTH-1:0]        frame_table;
  logic [INDEX_WIDTH-1:0]        frame_index;
  logic [3:0]                    word_count;
  logic [3:0]                    last_word;
  logic                          complete;
  logic [BUFFER_WORDS-1:0][31:0] assembly;
  logic                          node_load;
  logic                          rule_load;
  logic                          policy_load;
  logic [RULE_STORED-1:0]        rule_stored;
  logic                          node_busy;
  logic                          rule_busy;
  logic                          policy_busy;

  // request toggle from the ring
  lairg_sync #(
    .STAGES(3),
    .WIDTH(1)
  ) u_toggle_sync (
    .clk(clk),
    .d(word_toggle),
    .q(toggle_synced)
  );

  // the detector follows the toggle in every state, so a reset on either side never makes an edge
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign capture = (toggle_synced ^ toggle_seen) & ~rst & ~ring_rst_seen;

  // held word capture
  always_ff @(posedge clk) begin
    if (rst) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_sop <= word_sop;
      captured_data <= word_data;
    end
  end

  // frame decode
  assign header = captured_valid & captured_sop;
  assign header_table = captured_data[23:20];
  assign data_word = captured_valid & ~captured_sop & frame_open;
  assign last_word = (frame_table == TABLE_RULE) ? 4'd11 : 4'd1;
  assign complete = data_word & (word_count == last_word);

  always_ff @(posedge clk) begin
    if (rst || ring_rst_seen) begin
      frame_open <= 1'b0;
    end else if (header) begin
      frame_open <= (header_table <= TABLE_POLICY);
    end else if (complete) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      frame_table <= header_table;
      frame_index <= captured_data[INDEX_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || header) begin
      word_count <= 4'd0;
    end else if (data_word) begin
      word_count <= word_count + 4'd1;
    end
  end

  // assembly buffer, low word first
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      if (data_word && word_count == 4'(i)) begin
        assembly[i] <= captured_data;
      end
    end
  end

  // holding registers, loaded with the last data word
  assign node_load = complete & (frame_table <= TABLE_LAST_LEVEL);
  assign rule_load = complete & (frame_table == TABLE_RULE);
  assign policy_load = complete & (frame_table == TABLE_POLICY);

  always_ff @(posedge clk) begin
    if (node_load) begin
      node_hold <= {captured_data, assembly[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rule_load) begin
      rule_stored <= {captured_data[RULE_STORED-32*BUFFER_WORDS-1:0], assembly};
    end
  end

  assign rule_hold = {(RULE_WIDTH - RULE_STORED)'(0), rule_stored};

  always_ff @(posedge clk) begin
    if (policy_load) begin
      policy_hold <= {captured_data[POLICY_WIDTH-33:0], assembly[0]};
    end
  end

  // one token register is enough, because entries complete at least three ring words apart
  // and a token waits at most two cycles for its slot
  always_ff @(posedge clk) begin
    if (rst) begin
      token_request <= 1'b0;
    end else if (complete) begin
      token_request <= 1'b1;
    end else if (token_grant) begin
      token_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      token_table <= frame_table;
      token_index <= frame_index;
    end
  end

  // a holding register is busy from its load until its write
  always_ff @(posedge clk) begin
    if (rst) begin
      node_busy <= 1'b0;
      rule_busy <= 1'b0;
      policy_busy <= 1'b0;
    end else begin
      node_busy <= node_load | (node_busy & ~node_written);
      rule_busy <= rule_load | (rule_busy & ~rule_written);
      policy_busy <= policy_load | (policy_busy & ~policy_written);
    end
  end

  // invariants of the write path
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(node_load && node_busy));
      assert (!(rule_load && rule_busy));
      assert (!(policy_load && policy_busy));
      assert (!(complete && token_request && !token_grant));
      assert (!(token_grant && !token_request));
      assert (!(node_written && !node_busy));
      assert (!(rule_written && !rule_busy));
      assert (!(policy_written && !policy_busy));
    end
  end

endmodule
