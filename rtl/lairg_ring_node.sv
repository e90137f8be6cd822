module lairg_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        toggle_rst,
  input  logic        core_rst_seen,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  input  logic [7:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,
  output logic        word_toggle,
  output logic        word_sop,
  output logic [31:0] word_data
);

  logic        forward_open;
  logic        input_valid;
  logic        input_sop;
  logic [31:0] input_data;
  logic        frame_open;
  logic        node_match;
  logic        header_for_node;
  logic        data_for_node;
  logic        hand_over;

  // input register, silent after a reset until a header arrives
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      forward_open <= 1'b0;
      input_valid <= 1'b0;
      input_sop <= 1'b0;
    end else begin
      forward_open <= forward_open | (ring_in_valid & ring_in_sop);
      input_valid <= ring_in_valid & (ring_in_sop | forward_open);
      input_sop <= ring_in_valid & ring_in_sop;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_data <= ring_in_data;
  end

  assign ring_out_valid = input_valid;
  assign ring_out_sop = input_sop;
  assign ring_out_data = input_data;

  // frames for this slice
  assign node_match = input_data[31:24] == ring_node_id;
  assign header_for_node = input_valid & input_sop & node_match;

  // a core reset closes the frame until the next header
  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_rst_seen) begin
      frame_open <= 1'b0;
    end else if (input_valid && input_sop) begin
      frame_open <= node_match;
    end
  end

  assign data_for_node = input_valid & ~input_sop & frame_open;
  assign hand_over = ~ring_rst & ~core_rst_seen & (header_for_node | data_for_node);

  // held word and request toggle
  always_ff @(posedge ring_clk) begin
    if (hand_over) begin
      word_sop <= input_sop;
      word_data <= input_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (toggle_rst) begin
      word_toggle <= 1'b0;
    end else if (hand_over) begin
      word_toggle <= ~word_toggle;
    end
  end

endmodule
