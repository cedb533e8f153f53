// Buffer, correction and output unit of the post-processor.
module ppp_back #(
  parameter int NUM_EVENTS = 7
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  // Only the target taps of the pending set are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  ppp_pkg::coef_set_t pending_set,
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE 3, FROM THE FRONT END
  input  logic               buf_valid,
  input  logic               buf_start,
  input  logic               buf_tag,
  input  logic               buf_dropped,
  input  logic [3:0]         buf_bits,
  input  logic [31:0]        buf_samples,
  input  logic [27:0]        buf_residuals,

  // STAGE 84, FROM THE RANKING UNIT
  input  logic               dec_valid,
  input  logic               dec_correct,
  input  logic [7:0]         dec_position,
  input  logic [3:0]         dec_event,
  input  logic [3:0]         dec_syndrome,
  input  logic               dec_uncorrectable,

  output logic               apply_done,

  // STAGE 88
  output logic               out_valid,
  output logic               out_start,
  output logic [3:0]         out_bits,
  output logic [31:0]        out_samples,
  output logic [27:0]        out_residuals,
  output logic [7:0]         out_status
);

  // CONTROL DELAY LINE
  logic skip;
  logic valid_4;
  logic valid_82;
  logic skip_82;
  logic valid_83;
  logic valid_84;
  logic start_84;
  logic valid_85;
  logic valid_86;
  logic valid_87;
  logic start_87;
  logic dropped_87;

  ppp_back_delay u_delay (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (buf_valid),
    .in_start   (buf_start),
    .in_dropped (buf_dropped),
    .in_skip    (skip),
    .valid_4    (valid_4),
    .valid_82   (valid_82),
    .skip_82    (skip_82),
    .valid_83   (valid_83),
    .valid_84   (valid_84),
    .start_84   (start_84),
    .valid_85   (valid_85),
    .valid_86   (valid_86),
    .valid_87   (valid_87),
    .start_87   (start_87),
    .dropped_87 (dropped_87)
  );

  // BUFFER
  logic [63:0] read_data;

  ppp_back_buffer u_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .buf_valid     (buf_valid),
    .buf_start     (buf_start),
    .buf_bits      (buf_bits),
    .buf_samples   (buf_samples),
    .buf_residuals (buf_residuals),
    .skip          (skip),
    .valid_4       (valid_4),
    .valid_82      (valid_82),
    .skip_82       (skip_82),
    .valid_83      (valid_83),
    .read_data     (read_data)
  );

  // CORRECTION
  logic [3:0]  bits_86;
  logic [3:0]  flips_86;
  logic [31:0] samples_86;
  logic [27:0] residuals_86;
  logic [6:0]  status_86;

  ppp_back_correct #(.NUM_EVENTS(NUM_EVENTS)) u_correct (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .valid_84          (valid_84),
    .start_84          (start_84),
    .read_data         (read_data),
    .dec_valid         (dec_valid),
    .dec_correct       (dec_correct),
    .dec_position      (dec_position),
    .dec_event         (dec_event),
    .dec_syndrome      (dec_syndrome),
    .dec_uncorrectable (dec_uncorrectable),
    .valid_85          (valid_85),
    .bits_86           (bits_86),
    .flips_86          (flips_86),
    .samples_86        (samples_86),
    .residuals_86      (residuals_86),
    .status_86         (status_86)
  );

  // RESIDUAL UPDATE
  logic [3:0]  bits_87;
  logic [31:0] samples_87;
  logic [6:0]  status_87;
  logic [27:0] residuals_87;

  ppp_back_residual u_residual (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pending_g     (pending_set.g),
    .tag_start     (buf_valid & buf_start & buf_tag),
    .apply_done    (apply_done),
    .valid_86      (valid_86),
    .bits_86       (bits_86),
    .flips_86      (flips_86),
    .samples_86    (samples_86),
    .residuals_86  (residuals_86),
    .status_86     (status_86),
    .valid_87      (valid_87),
    .bits_87       (bits_87),
    .samples_87    (samples_87),
    .status_87     (status_87),
    .residuals_out (residuals_87)
  );

  // OUTPUT
  ppp_back_output u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .valid_87      (valid_87),
    .start_87      (start_87),
    .dropped_87    (dropped_87),
    .bits_87       (bits_87),
    .samples_87    (samples_87),
    .residuals_87  (residuals_87),
    .status_87     (status_87),
    .out_valid     (out_valid),
    .out_start     (out_start),
    .out_bits      (out_bits),
    .out_samples   (out_samples),
    .out_residuals (out_residuals),
    .out_status    (out_status)
  );

endmodule
