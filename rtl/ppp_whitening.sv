// Whitening filter on the input-side residuals (stages 4 and 5).
module ppp_whitening (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // WHITENING TAPS
  input  logic            coef_load,
  input  logic [2:0][5:0] coef_f,

  // STAGE 3
  input  logic            res_valid,
  input  logic            res_start,
  input  logic            res_tag,
  input  logic [3:0]      res_bits,
  input  logic [3:0][6:0] res_residuals,

  // STAGE 5
  output logic            white_valid,
  output logic            white_start,
  output logic            white_tag,
  output logic [3:0]      white_bits,
  output logic [3:0][7:0] white_w
);

  import ppp_pkg::*;

  localparam coef_set_t RESET_SET = coef_reset_value(MAX_EVENTS);

  // WHITENING TAPS
  // The taps are kept in radix-4 Booth form. A negative digit selects the
  // complement of the multiple, and the +1 that completes its negation is
  // collected once per set in the correction.
  typedef struct packed {
    logic [2:0] negative;
    logic [2:0] times_one;
    logic [2:0] times_two;
  } booth_tap_t;

  function automatic booth_tap_t booth_encode(input logic [5:0] tap);
    booth_tap_t code;
    logic [6:0] extended;
    logic [2:0] triplet;
    extended = {tap, 1'b0};
    for (int d = 0; d < 3; d++) begin
      triplet          = extended[2*d+:3];
      code.negative[d]  = triplet[2];
      code.times_one[d] = triplet[1] ^ triplet[0];
      code.times_two[d] = (triplet == 3'b100) | (triplet == 3'b011);
    end
    return code;
  endfunction

  function automatic logic [5:0] booth_correction(input logic [2:0][5:0] taps);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < 3; i++) begin
      total = total + {1'b0, taps[i][5], 1'b0, taps[i][3], 1'b0, taps[i][1]};
    end
    return total;
  endfunction

  booth_tap_t [2:0] tap_code;
  logic [5:0]       correction;
  booth_tap_t [2:0] load_code;
  logic             coef_gclk;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      load_code[i] = booth_encode(coef_f[i]);
    end
  end

  ppp_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (coef_load | rst),
    .scan_en   (scan_en),
    .gated_clk (coef_gclk)
  );

  always_ff @(posedge coef_gclk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        tap_code[i] <= booth_encode(RESET_SET.f[i]);
      end
      correction <= booth_correction(RESET_SET.f);
    end else begin
      tap_code   <= load_code;
      correction <= booth_correction(coef_f);
    end
  end

  // CONTROL
  logic mid_valid;
  logic mid_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid   <= 1'b0;
      mid_tag     <= 1'b0;
      white_valid <= 1'b0;
      white_tag   <= 1'b0;
    end else begin
      mid_valid   <= res_valid;
      mid_tag     <= res_tag;
      white_valid <= mid_valid;
      white_tag   <= mid_tag;
    end
  end

  // STAGE 4: FILTER SUM
  // Positions 5:2 are the beat in stage 3, positions 1:0 the last two lanes
  // of the beat before it, which counts as a gap unless it was accepted. The
  // sum leaves the stage in carry-save form.
  logic [5:0][6:0]       window_r;
  logic [3:0][9:0][13:0] addends;
  logic [3:0][1:0][13:0] partial;
  logic [3:2][6:0]       mid_history;
  logic [3:0]            mid_bits;
  logic                  mid_start;
  logic [3:0][1:0][13:0] mid_partial;
  logic                  mid_gclk;

  assign window_r[5:2] = res_residuals;
  assign window_r[1:0] = mid_valid ? mid_history : '0;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 3; i++) begin
        for (int d = 0; d < 3; d++) begin
          logic [6:0] r;
          logic [7:0] magnitude;
          r = window_r[2+j-i];
          if (tap_code[i].times_one[d]) begin
            magnitude = {r[6], r};
          end else if (tap_code[i].times_two[d]) begin
            magnitude = {r, 1'b0};
          end else begin
            magnitude = '0;
          end
          addends[j][3*i+d] = 14'(signed'(magnitude ^ {8{tap_code[i].negative[d]}})) << (2 * d);
        end
      end
      addends[j][9] = 14'(correction);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    ppp_csa_tree #(
      .ROWS  (10),
      .WIDTH (14)
    ) u_tree (
      .rows   (addends[j]),
      .result (partial[j])
    );
  end

  ppp_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    (res_valid),
    .scan_en   (scan_en),
    .gated_clk (mid_gclk)
  );

  always_ff @(posedge mid_gclk) begin
    mid_history <= res_residuals[3:2];
    mid_bits    <= res_bits;
    mid_start   <= res_start;
    mid_partial <= partial;
  end

  // STAGE 5: SCALE AND SATURATE
  // The register takes zeros one cycle after the last beat, so the matched
  // filter reads 0 from every gap slot.
  logic [3:0][13:0]  sum;
  logic signed [9:0] quotient [4];
  logic [3:0][7:0]   w;
  logic              white_gclk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum[j]      = mid_partial[j][0] + mid_partial[j][1];
      quotient[j] = signed'(sum[j][13:4]);
      if (!mid_valid) begin
        w[j] = 8'h00;
      end else if (quotient[j] > 10'sd127) begin
        w[j] = 8'h7f;
      end else if (quotient[j] < -10'sd128) begin
        w[j] = 8'h80;
      end else begin
        w[j] = quotient[j][7:0];
      end
    end
  end

  ppp_clock_gate u_white_gate (
    .clk       (clk),
    .enable    (mid_valid | white_valid),
    .scan_en   (scan_en),
    .gated_clk (white_gclk)
  );

  always_ff @(posedge white_gclk) begin
    white_bits  <= mid_bits;
    white_start <= mid_start;
    white_w     <= w;
  end

endmodule
