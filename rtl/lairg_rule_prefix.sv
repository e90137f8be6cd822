module lairg_rule_prefix (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              key_capture,
  input  logic              word_capture,
  input  logic [127:0]      key_address,
  input  logic [3:0][127:0] read_data,
  output logic [3:0][7:0]   match_count
);

  // leading bits of value that agree with prefix, bit 127 first, 0 to 128
  function automatic logic [7:0] leading_match(input logic [127:0] value, input logic [127:0] prefix);
    logic [127:0]      agree;
    logic [127:0][6:0] lead;

    agree = ~(value ^ prefix);
    lead = '0;

    // pairwise tree, the upper group of each pair leads
    for (int width = 1; width < 128; width = width * 2) begin
      for (int group = 0; group < 64 / width; group++) begin
        lead[group] = agree[2*group+1] ? (7'(width) | lead[2*group]) : lead[2*group+1];
        agree[group] = agree[2*group+1] & agree[2*group];
      end
    end

    return agree[0] ? 8'd128 : {1'b0, lead[0]};
  endfunction

  logic         address_clk;
  logic [127:0] address;

  // key address beside the words, held for both words
  lairg_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (key_capture),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= key_address;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         word_clk;
    logic [127:0] word;

    lairg_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_capture),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_data[lane];
    end

    always_ff @(posedge clk) begin
      match_count[lane] <= leading_match(address, word);
    end
  end

endmodule
