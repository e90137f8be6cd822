// stands in for every SDFH cell: the kit's UDP model updates QN in the active region, so in a
// zero-delay netlist a flop whose clock passes more buffers would take its neighbour's new value
module scan_flop (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule
