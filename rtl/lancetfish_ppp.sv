// Error-event parity post-processor of one read channel, four bits a cycle.
module lancetfish_ppp #(
  parameter int NUM_EVENTS = 7
) (
  // WEST EDGE
  input  logic        clk_core,
  input  logic        det_valid,
  input  logic        det_start,
  input  logic [3:0]  det_bits,
  input  logic [31:0] det_samples,

  // EAST EDGE
  output logic        out_valid,
  output logic        out_start,
  output logic [3:0]  out_bits,
  output logic [31:0] out_samples,
  output logic [27:0] out_residuals,
  output logic [7:0]  out_status,

  // SOUTH EDGE
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import ppp_pkg::*;

  // RESETS
  logic [3:0] rst_core_tree;
  logic [0:0] rst_ring_tree;

  ppp_reset_tree #(.LEAVES(4)) u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .rst      (rst_core_tree)
  );

  ppp_reset_tree #(.LEAVES(1)) u_ring_reset (
    .clk      (clk_ring),
    .rst_n_in (rst_ring_n),
    .rst      (rst_ring_tree)
  );

  // REGISTER RING AND HANDSHAKE
  logic        ring_req;
  logic [24:0] ring_req_word;
  logic        core_ack;
  logic [17:0] core_resp_word;

  ppp_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst            (rst_ring_tree[0]),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .req_word       (ring_req_word),
    .ack_async      (core_ack),
    .resp_word      (core_resp_word)
  );

  // REGISTER FILE
  coef_set_t shadow_set;
  coef_set_t pending_set;
  logic      apply_waiting;
  logic      apply_done;
  logic      count_short;
  logic      count_dropped;
  logic      count_codeword;
  logic      count_corrected;
  logic      count_uncorrectable;

  ppp_regfile #(.NUM_EVENTS(NUM_EVENTS)) u_regfile (
    .clk                 (clk_core),
    .rst                 (rst_core_tree[3]),
    .scan_en             (scan_en),
    .req_async           (ring_req),
    .req_word            (ring_req_word),
    .ack                 (core_ack),
    .resp_word           (core_resp_word),
    .codeword_start      (det_valid & det_start),
    .apply_waiting       (apply_waiting),
    .apply_done          (apply_done),
    .shadow_set          (shadow_set),
    .pending_set         (pending_set),
    .count_short         (count_short),
    .count_dropped       (count_dropped),
    .count_codeword      (count_codeword),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

  // FRONT END: FRAMING TO CORRELATORS
  logic                                    buf_valid;
  logic                                    buf_start;
  logic                                    buf_tag;
  logic                                    buf_dropped;
  logic [3:0]                              buf_bits;
  logic [31:0]                             buf_samples;
  logic [27:0]                             buf_residuals;
  logic                                    rank_valid;
  logic [5:0]                              rank_beat;
  logic                                    rank_tag;
  logic [3:0]                              rank_syndrome;
  logic [LANES-1:0][NUM_EVENTS-1:0]        rank_cand_valid;
  logic [LANES-1:0][NUM_EVENTS-1:0][15:0]  rank_cand_metric;

  ppp_front #(.NUM_EVENTS(NUM_EVENTS)) u_front (
    .clk              (clk_core),
    .rst              (rst_core_tree[0]),
    .scan_en          (scan_en),
    .det_valid        (det_valid),
    .det_start        (det_start),
    .det_bits         (det_bits),
    .det_samples      (det_samples),
    .apply_waiting    (apply_waiting),
    .shadow_set       (shadow_set),
    .pending_set      (pending_set),
    .count_short      (count_short),
    .count_dropped    (count_dropped),
    .buf_valid        (buf_valid),
    .buf_start        (buf_start),
    .buf_tag          (buf_tag),
    .buf_dropped      (buf_dropped),
    .buf_bits         (buf_bits),
    .buf_samples      (buf_samples),
    .buf_residuals    (buf_residuals),
    .rank_valid       (rank_valid),
    .rank_beat        (rank_beat),
    .rank_tag         (rank_tag),
    .rank_syndrome    (rank_syndrome),
    .rank_cand_valid  (rank_cand_valid),
    .rank_cand_metric (rank_cand_metric)
  );

  // RANKING AND DECISION
  logic       dec_valid;
  logic       dec_correct;
  logic [7:0] dec_position;
  logic [3:0] dec_event;
  logic [3:0] dec_syndrome;
  logic       dec_uncorrectable;

  ppp_rank #(.NUM_EVENTS(NUM_EVENTS)) u_rank (
    .clk                 (clk_core),
    .rst                 (rst_core_tree[1]),
    .scan_en             (scan_en),
    .pending_set         (pending_set),
    .rank_valid          (rank_valid),
    .rank_beat           (rank_beat),
    .rank_tag            (rank_tag),
    .rank_syndrome       (rank_syndrome),
    .rank_cand_valid     (rank_cand_valid),
    .rank_cand_metric    (rank_cand_metric),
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

  // BUFFER, CORRECTION AND OUTPUT
  ppp_back #(.NUM_EVENTS(NUM_EVENTS)) u_back (
    .clk               (clk_core),
    .rst               (rst_core_tree[2]),
    .scan_en           (scan_en),
    .pending_set       (pending_set),
    .buf_valid         (buf_valid),
    .buf_start         (buf_start),
    .buf_tag           (buf_tag),
    .buf_dropped       (buf_dropped),
    .buf_bits          (buf_bits),
    .buf_samples       (buf_samples),
    .buf_residuals     (buf_residuals),
    .dec_valid         (dec_valid),
    .dec_correct       (dec_correct),
    .dec_position      (dec_position),
    .dec_event         (dec_event),
    .dec_syndrome      (dec_syndrome),
    .dec_uncorrectable (dec_uncorrectable),
    .apply_done        (apply_done),
    .out_valid         (out_valid),
    .out_start         (out_start),
    .out_bits          (out_bits),
    .out_samples       (out_samples),
    .out_residuals     (out_residuals),
    .out_status        (out_status)
  );

  // SCAN
  // The chains are stitched after synthesis; scan_in is read only there.
  assign scan_out = '0;

endmodule
