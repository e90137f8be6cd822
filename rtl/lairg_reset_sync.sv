module lairg_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_early,
  output logic reset
);

  // release chain, low while in reset
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= reset_n_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign reset_early = ~stage[STAGES-2];
  assign reset = ~stage[STAGES-1];

endmodule
