// Correlator and metric of one error event at the four lanes of a beat (stages 12 and 13).
module ppp_correlator #(
  parameter int EVENT = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // EVENT SETTINGS
  input  logic             coef_load,
  input  logic             coef_enable,
  input  logic [14:0]      coef_energy,

  // STAGE 11 WINDOW
  input  logic             window_valid,
  input  logic [2:1]       window_ahead,  // beats b+1 and b+2 accepted
  input  logic [9:0]       window_bits,
  input  logic [9:0][11:0] window_z,

  // STAGE 12
  input  logic             sum_valid,
  input  logic             sum_beat_62,
  input  logic             sum_beat_63,

  // STAGE 13
  output logic [3:0]       cand_valid,
  output logic [3:0][15:0] cand_metric
);

  import ppp_pkg::*;

  function automatic int unsigned tap_count(input pattern_t pattern, input logic [1:0] code);
    int unsigned count;
    count = 0;
    for (int i = 0; i < MAX_EVENT_LEN; i++) begin
      if (pattern[i] == code) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam coef_set_t   RESET_SET  = coef_reset_value(MAX_EVENTS);
  localparam pattern_t    PATTERN    = event_pattern(EVENT);
  localparam int unsigned LENGTH     = event_len(EVENT);
  localparam int unsigned PLUS_TAPS  = tap_count(PATTERN, 2'b01);
  localparam int unsigned MINUS_TAPS = tap_count(PATTERN, 2'b11);
  localparam int unsigned SUM_WIDTH  = 12 + $clog2(PLUS_TAPS + MINUS_TAPS);
  localparam int unsigned ROWS       = PLUS_TAPS + MINUS_TAPS + (MINUS_TAPS > 0 ? 1 : 0);

  // EVENT SETTINGS
  // The energy is kept negated, so the metric needs a single adder.
  logic        enable;
  logic [15:0] energy_negated;
  logic        coef_gclk;

  ppp_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (coef_load | rst),
    .scan_en   (scan_en),
    .gated_clk (coef_gclk)
  );

  always_ff @(posedge coef_gclk) begin
    if (rst) begin
      enable         <= RESET_SET.event_en[EVENT];
      energy_negated <= -16'(RESET_SET.energy[EVENT]);
    end else begin
      enable         <= coef_enable;
      energy_negated <= -16'(coef_energy);
    end
  end

  // STAGE 12: PATTERN SUM AND MATCH
  // A minus tap adds the complement of z, and the +1 per minus tap is a
  // constant row. A look-ahead position in a gap has x = 0 and never matches.
  logic [9:0]                          present;
  logic [3:0][ROWS-1:0][SUM_WIDTH-1:0] addends;
  logic [3:0][1:0][SUM_WIDTH-1:0]      partial;
  logic [3:0][SUM_WIDTH-1:0]           sum;
  logic [3:0]                          match;
  logic [3:0][SUM_WIDTH-1:0]           stage12_sum;
  logic [3:0]                          stage12_match;
  logic [3:0]                          stage12_bits;  // local copy, splits the fanout
  logic                                stage12_gclk;

  assign present = {{2{window_ahead[2]}}, {4{window_ahead[1]}}, 4'b1111};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      int row;
      row        = 0;
      addends[j] = '0;
      match[j]   = 1'b1;
      for (int i = 0; i < LENGTH; i++) begin
        if (PATTERN[i] != 2'b00) begin
          addends[j][row] = SUM_WIDTH'(signed'(window_z[j+i] ^ {12{PATTERN[i][1]}}));
          row++;
        end
        if (i > 0 && PATTERN[i] != 2'b00) begin
          match[j] = match[j] & present[j+i] & (window_bits[j+i] == (window_bits[j] ^ PATTERN[i][1]));
        end
      end
      if (MINUS_TAPS > 0) begin
        addends[j][ROWS-1] = SUM_WIDTH'(MINUS_TAPS);
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    ppp_csa_tree #(
      .ROWS  (ROWS),
      .WIDTH (SUM_WIDTH)
    ) u_tree (
      .rows   (addends[j]),
      .result (partial[j])
    );

    assign sum[j] = partial[j][0] + partial[j][1];
  end

  ppp_clock_gate u_stage12_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (stage12_gclk)
  );

  always_ff @(posedge stage12_gclk) begin
    stage12_sum   <= sum;
    stage12_match <= match;
    stage12_bits  <= window_bits[3:0];
  end

  // STAGE 13: METRIC
  // m = -x[k] * sum - E, so a detected 1 complements the sum and adds 1.
  // Only the lower saturation can be reached. A candidate must also end
  // within bit 255 of its codeword.
  logic [3:0]       fits;
  logic [3:0]       valid;
  logic [3:0][16:0] difference;
  logic [3:0][15:0] metric;
  logic             stage13_gclk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fits[j]       = ~(sum_beat_62 & (j + LENGTH > 8)) & ~(sum_beat_63 & (j + LENGTH > 4));
      valid[j]      = stage12_match[j] & enable & fits[j];
      difference[j] = 17'(signed'(stage12_sum[j] ^ {SUM_WIDTH{stage12_bits[j]}})) + 17'(signed'(energy_negated)) + 17'(stage12_bits[j]);
      if (difference[j][16:15] == 2'b10) begin
        metric[j] = 16'h8000;
      end else begin
        metric[j] = difference[j][15:0];
      end
    end
  end

  ppp_clock_gate u_stage13_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (stage13_gclk)
  );

  always_ff @(posedge stage13_gclk) begin
    cand_valid  <= valid;
    cand_metric <= metric;
  end

endmodule
