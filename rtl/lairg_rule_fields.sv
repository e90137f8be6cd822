module lairg_rule_fields (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              key_capture,
  input  logic              word_capture,
  input  logic [15:0]       key_source_port,
  input  logic [15:0]       key_destination_port,
  input  logic [7:0]        key_protocol,
  input  logic [3:0][100:0] read_data,
  output logic [3:0]        fields_match,
  output logic [3:0][7:0]   source_length,
  output logic [3:0][7:0]   destination_length,
  output logic [3:0][10:0]  policy_index
);

  // unsigned left > right, most significant half decides first
  function automatic logic greater(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] above;
    logic [15:0] equal;

    above = left & ~right;
    equal = ~(left ^ right);

    for (int width = 1; width < 16; width = width * 2) begin
      for (int group = 0; group < 8 / width; group++) begin
        above[group] = above[2*group+1] | (equal[2*group+1] & above[2*group]);
        equal[group] = equal[2*group+1] & equal[2*group];
      end
    end

    return above[0];
  endfunction

  logic        key_clk;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [7:0]  protocol;

  // key fields beside the words, held for both words
  lairg_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_capture),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    source_port <= key_source_port;
    destination_port <= key_destination_port;
    protocol <= key_protocol;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         word_clk;
    logic [100:0] word;
    logic         source_port_match;
    logic         destination_port_match;
    logic         protocol_match;

    lairg_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_capture),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_data[lane];
    end

    // ranges are inclusive, so low above high never matches
    assign source_port_match = ~greater(word[31:16], source_port) & ~greater(source_port, word[47:32]);
    assign destination_port_match = ~greater(word[63:48], destination_port) & ~greater(destination_port, word[79:64]);
    assign protocol_match = word[88] | (word[87:80] == protocol);

    always_ff @(posedge clk) begin
      fields_match[lane] <= word[100] & source_port_match & destination_port_match & protocol_match;
      source_length[lane] <= word[7:0];
      destination_length[lane] <= word[15:8];
      policy_index[lane] <= word[99:89];
    end
  end

endmodule
