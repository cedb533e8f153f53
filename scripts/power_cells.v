module SDFHx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  // Modelled from the Liberty function, because the kit's sequential UDP misses captures when the
  // full netlist runs in Verilator 5.046 and the bench fails at its first codeword.
  always @(posedge CLK) QN <= ~(SE ? SI : D);

endmodule
