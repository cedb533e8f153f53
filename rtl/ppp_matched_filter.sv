// Matched filter over the whitened stream, two beats of look-ahead (stages 6 to 9).
module ppp_matched_filter (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // FILTER TAPS
  input  logic [6:0][7:0]  coef_h,

  // STAGE 5
  input  logic             white_valid,
  input  logic             white_start,
  input  logic             white_tag,
  input  logic [3:0]       white_bits,
  input  logic [3:0][7:0]  white_w,

  // STAGE 9
  output logic             filt_valid,
  output logic             filt_start,
  output logic             filt_tag,
  output logic [3:0]       filt_bits,
  output logic [3:0][11:0] filt_z
);

  import ppp_pkg::*;

  localparam coef_set_t RESET_SET = coef_reset_value(MAX_EVENTS);

  // CONTROL
  logic stage6_valid;
  logic stage7_valid;
  logic stage8_valid;
  logic stage6_tag;
  logic stage7_tag;
  logic stage8_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      filt_valid   <= 1'b0;
      stage6_tag   <= 1'b0;
      stage7_tag   <= 1'b0;
      stage8_tag   <= 1'b0;
      filt_tag     <= 1'b0;
    end else begin
      stage6_valid <= white_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      filt_valid   <= stage8_valid;
      stage6_tag   <= white_tag;
      stage7_tag   <= stage6_tag;
      stage8_tag   <= stage7_tag;
      filt_tag     <= stage8_tag;
    end
  end

  // FILTER TAPS
  // The taps are kept in radix-4 Booth form and change as the tagged beat 0
  // moves into stage 7, where its filter sum starts. A negative digit selects
  // the complement of the multiple, and the +1 that completes its negation
  // is collected once per set in the correction.
  typedef struct packed {
    logic [3:0] negative;
    logic [3:0] times_one;
    logic [3:0] times_two;
  } booth_tap_t;

  function automatic booth_tap_t booth_encode(input logic [7:0] tap);
    booth_tap_t code;
    logic [8:0] extended;
    logic [2:0] triplet;
    extended = {tap, 1'b0};
    for (int d = 0; d < 4; d++) begin
      triplet          = extended[2*d+:3];
      code.negative[d]  = triplet[2];
      code.times_one[d] = triplet[1] ^ triplet[0];
      code.times_two[d] = (triplet == 3'b100) | (triplet == 3'b011);
    end
    return code;
  endfunction

  function automatic logic [9:0] booth_correction(input logic [6:0][7:0] taps);
    logic [9:0] total;
    total = '0;
    for (int i = 0; i < 7; i++) begin
      total = total + {3'b000, taps[i][7], 1'b0, taps[i][5], 1'b0, taps[i][3], 1'b0, taps[i][1]};
    end
    return total;
  endfunction

  booth_tap_t [6:0] tap_code;
  logic [9:0]       correction;
  booth_tap_t [6:0] load_code;
  logic             coef_gclk;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      load_code[i] = booth_encode(coef_h[i]);
    end
  end

  ppp_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (stage6_tag | rst),
    .scan_en   (scan_en),
    .gated_clk (coef_gclk)
  );

  always_ff @(posedge coef_gclk) begin
    if (rst) begin
      for (int i = 0; i < 7; i++) begin
        tap_code[i] <= booth_encode(RESET_SET.h[i]);
      end
      correction <= booth_correction(RESET_SET.h);
    end else begin
      tap_code   <= load_code;
      correction <= booth_correction(coef_h);
    end
  end

  // STAGES 6 AND 7: WINDOW
  // Shifting goes on for one cycle after the last beat, so stage 6 holds
  // zeros while the last beat is filtered.
  logic [3:0][7:0] stage6_w;
  logic [3:0][7:0] stage7_w;
  logic [3:0]      stage6_bits;
  logic [3:0]      stage7_bits;
  logic            stage6_start;
  logic            stage7_start;
  logic            window_gclk;

  ppp_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (white_valid | stage6_valid),
    .scan_en   (scan_en),
    .gated_clk (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    stage6_w     <= white_w;
    stage7_w     <= stage6_w;
    stage6_bits  <= white_bits;
    stage7_bits  <= stage6_bits;
    stage6_start <= white_start;
    stage7_start <= stage6_start;
  end

  // STAGE 8: PARTIAL SUMS
  // The 28 Booth rows and the correction of each lane are compressed to
  // four rows here and to the final sum in stage 9.
  logic [9:0][7:0]        window_w;
  logic [3:0][28:0][17:0] addends;
  logic [3:0][3:0][17:0]  partial;
  logic [3:0][3:0][17:0]  stage8_partial;
  logic [3:0]             stage8_bits;
  logic                   stage8_start;
  logic                   stage8_gclk;

  assign window_w = {white_w[1:0], stage6_w, stage7_w};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 7; i++) begin
        for (int d = 0; d < 4; d++) begin
          logic [7:0] w;
          logic [8:0] magnitude;
          w = window_w[j+i];
          if (tap_code[i].times_one[d]) begin
            magnitude = {w[7], w};
          end else if (tap_code[i].times_two[d]) begin
            magnitude = {w, 1'b0};
          end else begin
            magnitude = '0;
          end
          addends[j][4*i+d] = 18'(signed'(magnitude ^ {9{tap_code[i].negative[d]}})) << (2 * d);
        end
      end
      addends[j][28] = 18'(correction);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_head
    ppp_csa_tree #(
      .ROWS    (29),
      .WIDTH   (18),
      .OUTPUTS (4)
    ) u_tree (
      .rows   (addends[j]),
      .result (partial[j])
    );
  end

  ppp_clock_gate u_stage8_gate (
    .clk       (clk),
    .enable    (stage7_valid),
    .scan_en   (scan_en),
    .gated_clk (stage8_gclk)
  );

  always_ff @(posedge stage8_gclk) begin
    stage8_partial <= partial;
    stage8_bits    <= stage7_bits;
    stage8_start   <= stage7_start;
  end

  // STAGE 9: FILTER OUTPUT
  // Zeros go in one cycle after the last beat, for the correlator window.
  logic [3:0][1:0][17:0] pair;
  logic [3:0][17:0]      total;
  logic [3:0][11:0]      z;
  logic                  filt_gclk;

  for (genvar j = 0; j < 4; j++) begin : g_tail
    ppp_csa_tree #(
      .ROWS  (4),
      .WIDTH (18)
    ) u_tree (
      .rows   (stage8_partial[j]),
      .result (pair[j])
    );

    assign total[j] = pair[j][0] + pair[j][1];
    assign z[j]     = stage8_valid ? total[j][17:6] : 12'h000;
  end

  ppp_clock_gate u_filt_gate (
    .clk       (clk),
    .enable    (stage8_valid | filt_valid),
    .scan_en   (scan_en),
    .gated_clk (filt_gclk)
  );

  always_ff @(posedge filt_gclk) begin
    filt_bits  <= stage8_bits;
    filt_start <= stage8_start;
    filt_z     <= z;
  end

endmodule
