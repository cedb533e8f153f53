// Correlator window, event correlators and block syndrome (stages 10 to 13).
module ppp_correlator_array #(
  parameter int NUM_EVENTS = 7
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // EVENT SETTINGS
  input  logic [NUM_EVENTS-1:0]                  coef_enable,
  input  logic [NUM_EVENTS-1:0][14:0]            coef_energy,

  // STAGE 9
  input  logic                                   filt_valid,
  input  logic                                   filt_start,
  input  logic                                   filt_tag,
  input  logic [3:0]                             filt_bits,
  input  logic [3:0][11:0]                       filt_z,

  // STAGE 13
  output logic                                   rank_valid,
  output logic [5:0]                             rank_beat,
  output logic                                   rank_tag,
  output logic [3:0]                             rank_syndrome,
  output logic [3:0][NUM_EVENTS-1:0]             rank_cand_valid,
  output logic [3:0][NUM_EVENTS-1:0][15:0]       rank_cand_metric
);

  // CONTROL
  logic stage10_valid;
  logic stage11_valid;
  logic stage12_valid;
  logic stage10_tag;
  logic stage11_tag;
  logic stage12_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage10_valid <= 1'b0;
      stage11_valid <= 1'b0;
      stage12_valid <= 1'b0;
      rank_valid    <= 1'b0;
      stage10_tag   <= 1'b0;
      stage11_tag   <= 1'b0;
      stage12_tag   <= 1'b0;
      rank_tag      <= 1'b0;
    end else begin
      stage10_valid <= filt_valid;
      stage11_valid <= stage10_valid;
      stage12_valid <= stage11_valid;
      rank_valid    <= stage12_valid;
      stage10_tag   <= filt_tag;
      stage11_tag   <= stage10_tag;
      stage12_tag   <= stage11_tag;
      rank_tag      <= stage12_tag;
    end
  end

  // STAGES 10 AND 11: WINDOW
  // Shifting goes on for one cycle after the last beat, so stage 10 holds
  // zeros while the last beat is correlated.
  logic [3:0][11:0] stage10_z;
  logic [3:0][11:0] stage11_z;
  logic [3:0]       stage10_bits;
  logic [3:0]       stage11_bits;
  logic             stage10_start;
  logic             stage11_start;
  logic             window_gclk;
  logic [9:0]       window_bits;
  logic [9:0][11:0] window_z;

  ppp_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (filt_valid | stage10_valid),
    .scan_en   (scan_en),
    .gated_clk (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    stage10_z     <= filt_z;
    stage11_z     <= stage10_z;
    stage10_bits  <= filt_bits;
    stage11_bits  <= stage10_bits;
    stage10_start <= filt_start;
    stage11_start <= stage10_start;
  end

  assign window_bits = {filt_bits[1:0], stage10_bits, stage11_bits};
  assign window_z    = {filt_z[1:0], stage10_z, stage11_z};

  // STAGE 12: BITS AND START
  logic [3:0] stage12_bits;
  logic       stage12_start;
  logic       stage12_gclk;

  ppp_clock_gate u_stage12_gate (
    .clk       (clk),
    .enable    (stage11_valid),
    .scan_en   (scan_en),
    .gated_clk (stage12_gclk)
  );

  always_ff @(posedge stage12_gclk) begin
    stage12_bits  <= stage11_bits;
    stage12_start <= stage11_start;
  end

  // STAGE 13: BEAT INDEX
  // A codeword has no gaps, so a beat that is not a start follows the beat
  // now in stage 13.
  logic beat_gclk;
  logic stage12_beat_62;
  logic stage12_beat_63;

  assign stage12_beat_62 = ~stage12_start & (rank_beat == 6'd61);
  assign stage12_beat_63 = ~stage12_start & (rank_beat == 6'd62);

  ppp_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (stage12_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    if (rst) begin
      rank_beat <= '0;
    end else begin
      rank_beat <= stage12_start ? 6'd0 : rank_beat + 6'd1;
    end
  end

  ppp_block_syndrome u_syndrome (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .beat_valid (stage12_valid),
    .beat_start (stage12_start),
    .beat_bits  (stage12_bits),
    .syndrome   (rank_syndrome)
  );

  // EVENT CORRELATORS
  for (genvar e = 0; e < NUM_EVENTS; e++) begin : g_event
    logic [3:0]       cand_valid;
    logic [3:0][15:0] cand_metric;

    ppp_correlator #(.EVENT(e)) u_correlator (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .coef_load    (stage11_tag),
      .coef_enable  (coef_enable[e]),
      .coef_energy  (coef_energy[e]),
      .window_valid (stage11_valid),
      .window_ahead ({filt_valid, stage10_valid}),
      .window_bits  (window_bits),
      .window_z     (window_z),
      .sum_valid    (stage12_valid),
      .sum_beat_62  (stage12_beat_62),
      .sum_beat_63  (stage12_beat_63),
      .cand_valid   (cand_valid),
      .cand_metric  (cand_metric)
    );

    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign rank_cand_valid[j][e]  = cand_valid[j];
      assign rank_cand_metric[j][e] = cand_metric[j];
    end
  end

endmodule
