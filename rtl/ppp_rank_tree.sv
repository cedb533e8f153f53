// Selection tree of one bin over the candidates of its four lanes.
module ppp_rank_tree
  import ppp_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   valid_14,
  input  logic                   valid_15,
  input  logic [LANES-1:0]       slot_valid,
  input  logic [LANES-1:0][15:0] slot_metric,
  input  logic [LANES-1:0]       slot_twin,
  output logic                   best_valid,
  output logic [15:0]            best_metric,
  output logic [1:0]             best_lane,
  output logic                   best_twin
);

  // A key orders candidates by metric and puts an empty slot below all of
  // them. Lanes are compared in position order and the lower one is kept on
  // equal keys, which is the tie rule because one beat's lanes hold
  // different events of one bin.

  // PAIRS, STAGE 15
  logic [LANES-1:0][16:0] slot_key;
  logic [1:0]             upper_wins;
  logic                   pair_clk;
  logic [1:0]             pair_valid;
  logic [1:0][15:0]       pair_metric;
  logic [1:0]             pair_lane;
  logic [1:0]             pair_twin;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      slot_key[j] = {slot_valid[j], ~slot_metric[j][15], slot_metric[j][14:0]};
    end
    for (int h = 0; h < 2; h++) begin
      upper_wins[h] = slot_key[2 * h + 1] > slot_key[2 * h];
    end
  end

  ppp_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (valid_14),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int h = 0; h < 2; h++) begin
      pair_valid[h] <= upper_wins[h] ? slot_valid[2 * h + 1] : slot_valid[2 * h];
      pair_metric[h] <= upper_wins[h] ? slot_metric[2 * h + 1] : slot_metric[2 * h];
      pair_twin[h] <= upper_wins[h] ? slot_twin[2 * h + 1] : slot_twin[2 * h];
      pair_lane[h] <= upper_wins[h];
    end
  end

  // WINNER, STAGE 16
  logic [1:0][16:0] pair_key;
  logic             high_wins;
  logic             best_clk;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pair_key[h] = {pair_valid[h], ~pair_metric[h][15], pair_metric[h][14:0]};
    end
    high_wins = pair_key[1] > pair_key[0];
  end

  ppp_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (valid_15),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_valid <= high_wins ? pair_valid[1] : pair_valid[0];
    best_metric <= high_wins ? pair_metric[1] : pair_metric[0];
    best_twin <= high_wins ? pair_twin[1] : pair_twin[0];
    best_lane <= {high_wins, high_wins ? pair_lane[1] : pair_lane[0]};
  end

endmodule
