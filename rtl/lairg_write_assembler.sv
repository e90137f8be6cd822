module lairg_write_assembler (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_rst_seen,
  input  logic         word_toggle,
  input  logic         word_sop,
  input  logic [31:0]  word_data,
  output logic         token_request,
  output logic [3:0]   token_table,
  output logic [10:0]  token_index,
  input  logic         token_grant,
  output logic [63:0]  node_hold,
  output logic [383:0] rule_hold,
  output logic [38:0]  policy_hold,
  input  logic         node_written,
  input  logic         rule_written,
  input  logic         policy_written
);

  localparam logic [3:0] TABLE_LEVEL_6 = 4'd6;
  localparam logic [3:0] TABLE_RULE = 4'd7;
  localparam logic [3:0] TABLE_POLICY = 4'd8;

  logic               toggle_synced;
  logic               toggle_seen;
  logic               capture;
  logic               captured_valid;
  logic               captured_sop;
  logic [31:0]        captured_data;
  logic               accept;
  logic               header;
  logic [3:0]         header_table;
  logic               data_word;
  logic               frame_open;
  logic [3:0]         frame_table;
  logic [10:0]        frame_index;
  logic [3:0]         word_count;
  logic [3:0]         last_word;
  logic               complete;
  logic [10:0][31:0]  assembly;
  logic               node_load;
  logic               rule_load;
  logic               policy_load;
  logic [356:0]       rule_fields;
  logic               node_busy;
  logic               rule_busy;
  logic               policy_busy;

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
  assign accept = captured_valid & ~ring_rst_seen;
  assign header = accept & captured_sop;
  assign header_table = captured_data[23:20];
  assign data_word = accept & ~captured_sop & frame_open;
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
      frame_index <= captured_data[10:0];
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
    for (int i = 0; i < 11; i++) begin
      if (data_word && word_count == 4'(i)) begin
        assembly[i] <= captured_data;
      end
    end
  end

  // holding registers, loaded with the last data word
  assign node_load = complete & (frame_table <= TABLE_LEVEL_6);
  assign rule_load = complete & (frame_table == TABLE_RULE);
  assign policy_load = complete & (frame_table == TABLE_POLICY);

  always_ff @(posedge clk) begin
    if (node_load) begin
      node_hold <= {captured_data, assembly[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rule_load) begin
      rule_fields <= {captured_data[4:0], assembly};
    end
  end

  // part c bits 127:101 are stored as zero
  assign rule_hold = {27'd0, rule_fields};

  always_ff @(posedge clk) begin
    if (policy_load) begin
      policy_hold <= {captured_data[6:0], assembly[0]};
    end
  end

  // write token, one entry at a time since entries complete at least three ring words apart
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
  always_ff @(posedge clk) begin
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
