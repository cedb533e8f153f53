// Scan flip-flop for gate-level simulation, from its Liberty function.
// The kit's own model of this cell, a sequential UDP, misses captures when the
// full netlist runs in Verilator 5.046, and the bench fails at its first codeword.
// The kit's clock gate and combinational models pass and are used as they are.
module SDFHx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) QN <= ~(SE ? SI : D);

endmodule
