// Front end of the post-processor, from the detector input to the event metrics.
module ppp_front
  import ppp_pkg::*;
#(
  parameter int NUM_EVENTS = 7
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // DETECTOR
  input  logic                                   det_valid,
  input  logic                                   det_start,
  input  logic [3:0]                             det_bits,
  input  logic [31:0]                            det_samples,

  // REGISTER FILE
  // Only the taps, enables and energies of the sets are read here.
  input  logic                                   apply_waiting,
  /* verilator lint_off UNUSEDSIGNAL */
  input  coef_set_t                              shadow_set,
  input  coef_set_t                              pending_set,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                   count_short,
  output logic                                   count_dropped,

  // BUFFER, STAGE 3
  output logic                                   buf_valid,
  output logic                                   buf_start,
  output logic                                   buf_tag,
  output logic                                   buf_dropped,
  output logic [3:0]                             buf_bits,
  output logic [31:0]                            buf_samples,
  output logic [27:0]                            buf_residuals,

  // RANKING, STAGE 13
  output logic                                   rank_valid,
  output logic [5:0]                             rank_beat,
  output logic                                   rank_tag,
  output logic [3:0]                             rank_syndrome,
  output logic [LANES-1:0][NUM_EVENTS-1:0]       rank_cand_valid,
  output logic [LANES-1:0][NUM_EVENTS-1:0][15:0] rank_cand_metric
);

  // FRAMING
  logic        apply_load;
  logic        in_valid;
  logic [3:0]  in_bits;
  logic [31:0] in_samples;
  logic        frame_valid;
  logic        frame_start;
  logic        frame_tag;
  logic        frame_dropped;

  ppp_framing u_framing (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .det_valid     (det_valid),
    .det_start     (det_start),
    .det_bits      (det_bits),
    .det_samples   (det_samples),
    .apply_waiting (apply_waiting),
    .apply_load    (apply_load),
    .in_valid      (in_valid),
    .in_bits       (in_bits),
    .in_samples    (in_samples),
    .frame_valid   (frame_valid),
    .frame_start   (frame_start),
    .frame_tag     (frame_tag),
    .frame_dropped (frame_dropped),
    .count_short   (count_short),
    .count_dropped (count_dropped)
  );

  // RESIDUAL
  // The target taps are taken from the shadow set in the cycle in which the
  // register file copies it to the pending set.
  logic [3:0][6:0] residuals;

  ppp_residual u_residual (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .coef_load     (apply_load),
    .coef_g        (shadow_set.g),
    .in_valid      (in_valid),
    .in_bits       (in_bits),
    .in_samples    (in_samples),
    .frame_valid   (frame_valid),
    .frame_start   (frame_start),
    .frame_tag     (frame_tag),
    .frame_dropped (frame_dropped),
    .res_valid     (buf_valid),
    .res_start     (buf_start),
    .res_tag       (buf_tag),
    .res_dropped   (buf_dropped),
    .res_bits      (buf_bits),
    .res_samples   (buf_samples),
    .res_residuals (residuals)
  );

  assign buf_residuals = residuals;

  // WHITENING
  logic            white_valid;
  logic            white_start;
  logic            white_tag;
  logic [3:0]      white_bits;
  logic [3:0][7:0] white_w;

  ppp_whitening u_whitening (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .coef_load     (frame_tag),
    .coef_f        (pending_set.f),
    .res_valid     (buf_valid),
    .res_start     (buf_start),
    .res_tag       (buf_tag),
    .res_bits      (buf_bits),
    .res_residuals (residuals),
    .white_valid   (white_valid),
    .white_start   (white_start),
    .white_tag     (white_tag),
    .white_bits    (white_bits),
    .white_w       (white_w)
  );

  // MATCHED FILTER
  logic             filt_valid;
  logic             filt_start;
  logic             filt_tag;
  logic [3:0]       filt_bits;
  logic [3:0][11:0] filt_z;

  ppp_matched_filter u_matched_filter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .coef_h      (pending_set.h),
    .white_valid (white_valid),
    .white_start (white_start),
    .white_tag   (white_tag),
    .white_bits  (white_bits),
    .white_w     (white_w),
    .filt_valid  (filt_valid),
    .filt_start  (filt_start),
    .filt_tag    (filt_tag),
    .filt_bits   (filt_bits),
    .filt_z      (filt_z)
  );

  // CORRELATORS
  ppp_correlator_array #(.NUM_EVENTS(NUM_EVENTS)) u_correlators (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .coef_enable      (pending_set.event_en[NUM_EVENTS-1:0]),
    .coef_energy      (pending_set.energy[NUM_EVENTS-1:0]),
    .filt_valid       (filt_valid),
    .filt_start       (filt_start),
    .filt_tag         (filt_tag),
    .filt_bits        (filt_bits),
    .filt_z           (filt_z),
    .rank_valid       (rank_valid),
    .rank_beat        (rank_beat),
    .rank_tag         (rank_tag),
    .rank_syndrome    (rank_syndrome),
    .rank_cand_valid  (rank_cand_valid),
    .rank_cand_metric (rank_cand_metric)
  );

endmodule
