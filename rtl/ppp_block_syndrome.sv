// Block syndrome of the codeword, accumulated one beat at a time.
module ppp_block_syndrome (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       beat_valid,
  input  logic       beat_start,
  input  logic [3:0] beat_bits,
  output logic [3:0] syndrome
);

  import ppp_pkg::*;

  // HORNER STEP
  // Lane 0 is the highest power of the beat, so the beat adds
  // a0 x^3 + a1 x^2 + a2 x + a3 after the syndrome so far is moved up by x^4.
  logic [3:0] shifted;
  logic [3:0] beat_term;
  logic [3:0] next_syndrome;
  logic       syndrome_gclk;

  assign shifted       = gf_mul_x(gf_mul_x(gf_mul_x(gf_mul_x(syndrome))));
  assign beat_term     = {beat_bits[0], beat_bits[1], beat_bits[2], beat_bits[3]};
  assign next_syndrome = (beat_start ? 4'h0 : shifted) ^ beat_term;

  // ACCUMULATOR
  ppp_clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (beat_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (syndrome_gclk)
  );

  always_ff @(posedge syndrome_gclk) begin
    if (rst) begin
      syndrome <= 4'h0;
    end else begin
      syndrome <= next_syndrome;
    end
  end

endmodule
