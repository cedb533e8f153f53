// Compare-and-keep register of one syndrome bin.
module ppp_rank_bin (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,         // stage 16 valid or reset
  input  logic        first,          // beat 0 at stage 16
  input  logic [5:0]  beat,
  input  logic        cand_valid,
  input  logic [15:0] cand_metric,
  input  logic [1:0]  cand_lane,
  input  logic        cand_twin,
  output logic        bin_valid,
  output logic [15:0] bin_metric,
  output logic [7:0]  bin_position,
  output logic        bin_twin
);

  // KEEP DECISION
  // The kept candidate is always from an earlier beat, so it stays on equal
  // metrics. An empty bin has the lowest key and takes any valid candidate.
  logic [16:0] cand_key;
  logic [16:0] kept_key;
  logic        take;

  assign cand_key = {cand_valid, ~cand_metric[15], cand_metric[14:0]};
  assign kept_key = {bin_valid, ~bin_metric[15], bin_metric[14:0]};
  assign take = first | (cand_key > kept_key);

  // BIN REGISTERS, STAGE 17
  logic gated_clk;

  ppp_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else if (take) begin
      bin_valid <= cand_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      bin_metric <= cand_metric;
      bin_position <= {beat, cand_lane};
      bin_twin <= cand_twin;
    end
  end

endmodule
