module lairg_spd_formal #(
  parameter RING_STEPS = 18
) (
  input          rst_n,
  input          ring_rst_n,
  input          scan_en,
  input          key_valid,
  input  [319:0] key_data,
  input          ring_in_valid,
  input          ring_in_sop,
  input  [31:0]  ring_in_data,
  input  [7:0]   ring_node_id,
  input  [15:0]  scan_in,
  input          ring_toggle
);

  // Two solver steps make one core cycle, so a ring edge can fall with a core edge or between two.
  // Ring rising edges are at least RING_STEPS steps (nine core cycles) apart, which leaves a margin
  // below the 10 ns period for the ring's jitter, and the ring clock can also stop.
  reg       clk = 1'b0;
  reg       ring_clk = 1'b0;
  reg [4:0] ring_steps = 5'd0;
  wire      ring_rise;

  assign ring_rise = ring_toggle && !ring_clk && ring_steps >= RING_STEPS;

  always @($global_clock) begin
    clk <= !clk;
    if (ring_rise || (ring_toggle && ring_clk)) begin
      ring_clk <= !ring_clk;
    end
    if (ring_rise) begin
      ring_steps <= 5'd1;
    end else if (ring_steps != 5'd31) begin
      ring_steps <= ring_steps + 5'd1;
    end
  end

  wire         key_ready;
  wire         result_valid;
  wire [55:0]  result_data;
  wire         ring_out_valid;
  wire         ring_out_sop;
  wire [31:0]  ring_out_data;
  wire [15:0]  scan_out;

  lairg_spd u_spd (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_ready(key_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
