// Residual update of the corrected stream, stage 87 and the logic into stage 88.
module ppp_back_residual (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // COEFFICIENTS
  input  logic [4:0][5:0] pending_g,
  input  logic            tag_start,     // stage 3, first beat of a tagged codeword
  output logic            apply_done,

  // STAGE 86
  input  logic            valid_86,
  input  logic [3:0]      bits_86,
  input  logic [3:0]      flips_86,
  input  logic [31:0]     samples_86,
  input  logic [27:0]     residuals_86,
  input  logic [6:0]      status_86,

  // STAGE 87
  input  logic            valid_87,
  output logic [3:0]      bits_87,
  output logic [31:0]     samples_87,
  output logic [6:0]      status_87,
  output logic [27:0]     residuals_out  // into the stage 88 register
);

  import ppp_pkg::*;

  function automatic logic signed [6:0] tap_term(input logic [5:0] tap, input logic bit_value);
    logic signed [6:0] extended;
    extended = signed'({tap[5], tap});
    return bit_value ? extended : -extended;
  endfunction

  function automatic logic [6:0] sat7(input logic signed [9:0] value);
    if (value > 10'sd63) begin
      return 7'h3f;
    end
    if (value < -10'sd64) begin
      return 7'h40;
    end
    return value[6:0];
  endfunction

  // APPLY
  // The apply state stays busy until apply_done, so only one tagged codeword
  // is ever in flight here, and a timer stands in for a tag bit in the delay
  // line. It fires when the tagged beat 0 is at stage 85, 82 cycles on.
  localparam logic [6:0] TAG_DELAY = 7'd82;

  logic       timer_clk;
  logic [6:0] tag_timer;
  logic       load_g;

  ppp_clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (tag_start | (tag_timer != 7'd0) | rst),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst) begin
      tag_timer <= '0;
    end else if (tag_start) begin
      tag_timer <= TAG_DELAY;
    end else begin
      tag_timer <= tag_timer - 7'd1;
    end
  end

  assign load_g = (tag_timer == 7'd1);
  assign apply_done = load_g;

  // active target taps
  logic            g_clk;
  logic [4:0][5:0] g;

  ppp_clock_gate u_g_gate (
    .clk       (clk),
    .enable    (load_g | rst),
    .scan_en   (scan_en),
    .gated_clk (g_clk)
  );

  always_ff @(posedge g_clk) begin
    if (rst) begin
      g <= '0;
    end else begin
      g <= pending_g;
    end
  end

  // ESTIMATE AND WINDOW
  // Lane j looks back into the previous beat, which is at stage 87 if it came
  // in the previous cycle and is a gap (x = 0) otherwise. A lane is recomputed
  // only when one of its five positions was flipped, because the stored
  // residual is exact everywhere else.
  logic [4:1][5:0]   history_g;
  logic signed [8:0] estimate [4];
  logic [3:0]        recompute;
  logic [3:0]        flips_87;

  assign history_g = valid_87 ? g[4:1] : '0;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      estimate[j] = '0;
      for (int i = 0; i < 5; i++) begin
        if (i <= j) begin
          estimate[j] = estimate[j] + 9'(tap_term(g[i], bits_86[j - i]));
        end else begin
          estimate[j] = estimate[j] + 9'(tap_term(history_g[i], bits_87[4 + j - i]));
        end
      end
      recompute[j] = (|(flips_86 & (4'hf >> (3 - j))))
                   | (valid_87 & (|(flips_87 & (4'hf << j))));
    end
  end

  // STAGE 87
  logic              clk_87;
  logic signed [8:0] estimate_87 [4];
  logic [3:0]        recompute_87;
  logic [27:0]       residuals_87;

  ppp_clock_gate u_gate_87 (
    .clk       (clk),
    .enable    (valid_86),
    .scan_en   (scan_en),
    .gated_clk (clk_87)
  );

  always_ff @(posedge clk_87) begin
    estimate_87 <= estimate;
    recompute_87 <= recompute;
    bits_87 <= bits_86;
    flips_87 <= flips_86;
    samples_87 <= samples_86;
    residuals_87 <= residuals_86;
    status_87 <= status_86;
  end

  // RESIDUAL OUT
  logic signed [9:0] difference;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      difference = 10'(signed'(samples_87[8 * j +: 8])) - 10'(estimate_87[j]);
      if (recompute_87[j]) begin
        residuals_out[7 * j +: 7] = sat7(difference);
      end else begin
        residuals_out[7 * j +: 7] = residuals_87[7 * j +: 7];
      end
    end
  end

endmodule
