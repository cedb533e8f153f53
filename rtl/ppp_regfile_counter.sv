// Wrapping 16-bit event counter, cleared by a register write.
module ppp_regfile_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        count,
  input  logic        clear,
  output logic [15:0] value
);

  logic counter_clk;

  ppp_clock_gate u_gate (
    .clk       (clk),
    .enable    (count | clear | rst),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst || clear) value <= '0;
    else              value <= value + 16'd1;
  end

endmodule
