// Candidate syndromes and the crossbar from the correlator lanes into the bins.
module ppp_rank_crossbar
  import ppp_pkg::*;
#(
  parameter int NUM_EVENTS = 7
) (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   rank_valid,
  input  logic [5:0]                             rank_beat,
  input  logic [LANES-1:0][NUM_EVENTS-1:0]       rank_cand_valid,
  input  logic [LANES-1:0][NUM_EVENTS-1:0][15:0] rank_cand_metric,
  output logic [15:1][LANES-1:0]                 slot_valid,   // bin, lane
  output logic [15:1][LANES-1:0][15:0]           slot_metric,
  output logic [15:1][LANES-1:0]                 slot_twin     // event 7 won over event 6
);

  // Events 6 and 7 share one syndrome constant, so they always meet in the
  // same bin at the same position. They are decided per lane ahead of the
  // crossbar. After that a bin receives at most one candidate from each lane
  // in a beat, so its four slots are indexed by lane.
  localparam int SHARED = 6;
  localparam int TWIN = 7;

  // PHASE MASKS
  // Bit p is set when event e of lane j lands in bin s on the beats with
  // beat mod 15 = p. Exactly one bit is set for each event but the twin.
  typedef logic [15:1][LANES-1:0][NUM_EVENTS-1:0][14:0] mask_table_t;

  function automatic mask_table_t phase_masks();
    mask_table_t masks;
    for (int s = 1; s < 16; s++) begin
      for (int j = 0; j < LANES; j++) begin
        for (int e = 0; e < NUM_EVENTS; e++) begin
          for (int p = 0; p < 15; p++) begin
            masks[s][j][e][p] = e != TWIN && candidate_syndrome(e, 4 * p + j) == 4'(s);
          end
        end
      end
    end
    return masks;
  endfunction

  localparam mask_table_t PHASE_MASKS = phase_masks();

  // BEAT PHASE
  logic [14:0] phase;

  always_comb begin
    phase = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      phase[beat % 15] = phase[beat % 15] | (rank_beat == 6'(beat));
    end
  end

  // SHARED CONSTANT
  logic [LANES-1:0][NUM_EVENTS-1:0]       lane_valid;
  logic [LANES-1:0][NUM_EVENTS-1:0][15:0] lane_metric;
  logic [LANES-1:0]                       twin_wins;

  if (NUM_EVENTS > TWIN) begin : g_twin
    logic [LANES-1:0] twin_higher;

    always_comb begin
      lane_valid = rank_cand_valid;
      lane_metric = rank_cand_metric;
      for (int j = 0; j < LANES; j++) begin
        twin_higher[j] = $signed(rank_cand_metric[j][TWIN]) > $signed(rank_cand_metric[j][SHARED]);
        twin_wins[j] = rank_cand_valid[j][TWIN] & (twin_higher[j] | ~rank_cand_valid[j][SHARED]);
        lane_valid[j][SHARED] = rank_cand_valid[j][SHARED] | rank_cand_valid[j][TWIN];
        lane_metric[j][SHARED] = twin_wins[j] ? rank_cand_metric[j][TWIN] : rank_cand_metric[j][SHARED];
      end
    end
  end else begin : g_single
    assign lane_valid = rank_cand_valid;
    assign lane_metric = rank_cand_metric;
    assign twin_wins = '0;
  end

  // CROSSBAR
  logic [15:1][LANES-1:0]       valid_next;
  logic [15:1][LANES-1:0][15:0] metric_next;
  logic [15:1][LANES-1:0]       twin_next;

  always_comb begin
    logic pick;
    valid_next = '0;
    metric_next = '0;
    twin_next = '0;
    for (int s = 1; s < 16; s++) begin
      for (int j = 0; j < LANES; j++) begin
        for (int e = 0; e < NUM_EVENTS; e++) begin
          pick = |(phase & PHASE_MASKS[s][j][e]);
          valid_next[s][j] = valid_next[s][j] | (pick & lane_valid[j][e]);
          metric_next[s][j] = metric_next[s][j] | ({16{pick}} & lane_metric[j][e]);
          if (e == SHARED) begin
            twin_next[s][j] = pick & twin_wins[j];
          end
        end
      end
    end
  end

  // SLOT REGISTERS, STAGE 14
  for (genvar s = 1; s < 16; s++) begin : g_bin
    logic                   gated_clk;
    logic [LANES-1:0]       valid_q;
    logic [LANES-1:0][15:0] metric_q;
    logic [LANES-1:0]       twin_q;

    ppp_clock_gate u_gate (
      .clk       (clk),
      .enable    (rank_valid),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      valid_q <= valid_next[s];
      metric_q <= metric_next[s];
      twin_q <= twin_next[s];
    end

    assign slot_valid[s] = valid_q;
    assign slot_metric[s] = metric_q;
    assign slot_twin[s] = twin_q;
  end

endmodule
