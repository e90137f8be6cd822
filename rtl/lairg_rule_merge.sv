module lairg_rule_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             first_word,
  input  logic             second_word,
  input  logic             choose,
  input  logic [7:0]       rule_enable,
  input  logic [3:0][7:0]  source_count,
  input  logic [3:0][7:0]  destination_count,
  input  logic [3:0]       fields_match,
  input  logic [3:0][7:0]  source_length,
  input  logic [3:0][7:0]  destination_length,
  input  logic [3:0][10:0] lane_index,
  output logic             out_valid,
  output logic             hit,
  output logic [10:0]      policy_index
);

  // unsigned count >= length, most significant half decides first
  function automatic logic covers(input logic [7:0] count, input logic [7:0] length);
    logic [7:0] above;
    logic [7:0] equal;

    above = length & ~count;
    equal = ~(length ^ count);

    for (int width = 1; width < 8; width = width * 2) begin
      for (int group = 0; group < 4 / width; group++) begin
        above[group] = above[2*group+1] | (equal[2*group+1] & above[2*group]);
        equal[group] = equal[2*group+1] & equal[2*group];
      end
    end

    return ~above[0];
  endfunction

  logic [3:0]       lane_match;
  logic [7:0]       rule_match;
  logic [7:0][10:0] rule_index;
  logic [10:0]      chosen_index;

  // a length above 128 is never covered, since a count stops at 128
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_match[lane] = fields_match[lane] & covers(source_count[lane], source_length[lane]) & covers(destination_count[lane], destination_length[lane]);
  end

  // word 0 holds rules 0 to 3, word 1 rules 4 to 7
  always_ff @(posedge clk) begin
    if (first_word) begin
      rule_match[3:0] <= lane_match & rule_enable[3:0];
      rule_index[3:0] <= lane_index;
    end

    if (second_word) begin
      rule_match[7:4] <= lane_match & rule_enable[7:4];
      rule_index[7:4] <= lane_index;
    end
  end

  // first match in rule order
  always_comb begin
    logic earlier;
    logic chosen;

    earlier = 1'b0;
    chosen_index = '0;
    for (int rule = 0; rule < 8; rule++) begin
      chosen = rule_match[rule] & ~earlier;
      earlier = earlier | rule_match[rule];
      chosen_index = chosen_index | ({11{chosen}} & rule_index[rule]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      hit <= 1'b0;
    end else begin
      out_valid <= choose;
      hit <= choose & (|rule_match);
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      policy_index <= chosen_index;
    end
  end

endmodule
