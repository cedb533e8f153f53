// Ranking of the candidates by syndrome bin and the correction decision.
module ppp_rank
  import ppp_pkg::*;
#(
  parameter int NUM_EVENTS = 7
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  coef_set_t                              pending_set,
  input  logic                                   rank_valid,
  input  logic [5:0]                             rank_beat,
  input  logic                                   rank_tag,
  input  logic [3:0]                             rank_syndrome,
  input  logic [LANES-1:0][NUM_EVENTS-1:0]       rank_cand_valid,
  input  logic [LANES-1:0][NUM_EVENTS-1:0][15:0] rank_cand_metric,
  output logic                                   dec_valid,
  output logic                                   dec_correct,
  output logic [7:0]                             dec_position,
  output logic [3:0]                             dec_event,
  output logic [3:0]                             dec_syndrome,
  output logic                                   dec_uncorrectable,
  output logic                                   count_codeword,
  output logic                                   count_corrected,
  output logic                                   count_uncorrectable
);

  // STAGE VALIDS
  logic valid_14;
  logic valid_15;
  logic valid_16;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_14 <= 1'b0;
      valid_15 <= 1'b0;
      valid_16 <= 1'b0;
    end else begin
      valid_14 <= rank_valid;
      valid_15 <= valid_14;
      valid_16 <= valid_15;
    end
  end

  // BEAT, TAG AND SYNDROME
  // The block syndrome is taken with beat 63 and held for the decision, which
  // ends long before the next codeword's beat 63.
  logic       beat_clk_14;
  logic       beat_clk_15;
  logic       beat_clk_16;
  logic [5:0] beat_14;
  logic [5:0] beat_15;
  logic [5:0] beat_16;
  logic       tag_14;
  logic       tag_15;
  logic       tag_16;
  logic [3:0] block_syndrome;

  ppp_clock_gate u_beat_gate_14 (
    .clk       (clk),
    .enable    (rank_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk_14)
  );

  ppp_clock_gate u_beat_gate_15 (
    .clk       (clk),
    .enable    (valid_14),
    .scan_en   (scan_en),
    .gated_clk (beat_clk_15)
  );

  ppp_clock_gate u_beat_gate_16 (
    .clk       (clk),
    .enable    (valid_15),
    .scan_en   (scan_en),
    .gated_clk (beat_clk_16)
  );

  always_ff @(posedge beat_clk_14) begin
    beat_14 <= rank_beat;
    tag_14 <= rank_tag;
    if (&rank_beat) begin
      block_syndrome <= rank_syndrome;
    end
  end

  always_ff @(posedge beat_clk_15) begin
    beat_15 <= beat_14;
    tag_15 <= tag_14;
  end

  always_ff @(posedge beat_clk_16) begin
    beat_16 <= beat_15;
    tag_16 <= tag_15;
  end

  // STAGE 17 FLAGS
  logic first_16;
  logic last_17;
  logic load_17;

  assign first_16 = beat_16 == 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_17 <= 1'b0;
      load_17 <= 1'b0;
    end else begin
      last_17 <= valid_16 & (&beat_16);
      load_17 <= valid_16 & first_16 & tag_16;
    end
  end

  // CROSSBAR, STAGE 14
  logic [15:1][LANES-1:0]       slot_valid;
  logic [15:1][LANES-1:0][15:0] slot_metric;
  logic [15:1][LANES-1:0]       slot_twin;

  ppp_rank_crossbar #(.NUM_EVENTS(NUM_EVENTS)) u_crossbar (
    .clk              (clk),
    .scan_en          (scan_en),
    .rank_valid       (rank_valid),
    .rank_beat        (rank_beat),
    .rank_cand_valid  (rank_cand_valid),
    .rank_cand_metric (rank_cand_metric),
    .slot_valid       (slot_valid),
    .slot_metric      (slot_metric),
    .slot_twin        (slot_twin)
  );

  // TREES AND BINS, STAGES 15 TO 17
  logic              bin_enable;
  logic [15:1]       bin_valid;
  logic [15:1][15:0] bin_metric;
  logic [15:1][7:0]  bin_position;
  logic [15:1]       bin_twin;

  assign bin_enable = valid_16 | rst;

  for (genvar s = 1; s < 16; s++) begin : g_bin
    logic        best_valid;
    logic [15:0] best_metric;
    logic [1:0]  best_lane;
    logic        best_twin;

    ppp_rank_tree u_tree (
      .clk         (clk),
      .scan_en     (scan_en),
      .valid_14    (valid_14),
      .valid_15    (valid_15),
      .slot_valid  (slot_valid[s]),
      .slot_metric (slot_metric[s]),
      .slot_twin   (slot_twin[s]),
      .best_valid  (best_valid),
      .best_metric (best_metric),
      .best_lane   (best_lane),
      .best_twin   (best_twin)
    );

    ppp_rank_bin u_bin (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .enable       (bin_enable),
      .first        (first_16),
      .beat         (beat_16),
      .cand_valid   (best_valid),
      .cand_metric  (best_metric),
      .cand_lane    (best_lane),
      .cand_twin    (best_twin),
      .bin_valid    (bin_valid[s]),
      .bin_metric   (bin_metric[s]),
      .bin_position (bin_position[s]),
      .bin_twin     (bin_twin[s])
    );
  end

  // DECISION, STAGES 18 TO 21
  ppp_rank_decision #(.NUM_EVENTS(NUM_EVENTS)) u_decision (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .pending_set         (pending_set),
    .load                (load_17),
    .last                (last_17),
    .syndrome            (block_syndrome),
    .bin_valid           (bin_valid),
    .bin_metric          (bin_metric),
    .bin_position        (bin_position),
    .bin_twin            (bin_twin),
    .dec_valid           (dec_valid),
    .dec_correct         (dec_correct),
    .dec_position        (dec_position),
    .dec_event           (dec_event),
    .dec_syndrome        (dec_syndrome),
    .dec_uncorrectable   (dec_uncorrectable),
    .count_codeword      (count_codeword),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

endmodule
