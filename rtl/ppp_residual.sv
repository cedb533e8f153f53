// Input-side residual of the detected bits against the target taps (stages 2 and 3).
module ppp_residual (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // TARGET TAPS
  input  logic            coef_load,
  input  logic [4:0][5:0] coef_g,

  // STAGE 1
  input  logic            in_valid,
  input  logic [3:0]      in_bits,
  input  logic [31:0]     in_samples,

  // STAGE 2
  input  logic            frame_valid,
  input  logic            frame_start,
  input  logic            frame_tag,
  input  logic            frame_dropped,

  // STAGE 3
  output logic            res_valid,
  output logic            res_start,
  output logic            res_tag,
  output logic            res_dropped,
  output logic [3:0]      res_bits,
  output logic [31:0]     res_samples,
  output logic [3:0][6:0] res_residuals
);

  import ppp_pkg::*;

  localparam coef_set_t RESET_SET = coef_reset_value(MAX_EVENTS);

  // TARGET TAPS
  // The negated taps are kept beside the taps, so a term is a plain select.
  logic [4:0][5:0] g;
  logic [4:0][6:0] g_negated;
  logic [4:0][6:0] load_negated;
  logic            coef_gclk;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      load_negated[i] = -7'(signed'(coef_g[i]));
    end
  end

  ppp_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (coef_load | rst),
    .scan_en   (scan_en),
    .gated_clk (coef_gclk)
  );

  always_ff @(posedge coef_gclk) begin
    if (rst) begin
      g         <= RESET_SET.g;
      g_negated <= '0;
    end else begin
      g         <= coef_g;
      g_negated <= load_negated;
    end
  end

  // STAGE 2: SAMPLE MINUS ESTIMATE
  // Positions 7:4 are the beat in stage 1, positions 3:0 the beat before it,
  // which counts as a gap unless it was accepted. The term of position k-i is
  // -g[i] x[k-i].
  logic [7:0]            window_bits;
  logic [7:0]            window_present;
  logic [3:0][5:0][9:0]  addends;
  logic [3:0][1:0][9:0]  partial;
  logic [3:0][9:0]       difference;
  logic [3:0]            mid_bits;
  logic [31:0]           mid_samples;
  logic [3:0][9:0]       mid_difference;
  logic                  mid_gclk;

  assign window_bits    = {in_bits, mid_bits};
  assign window_present = {4'b1111, {4{frame_valid}}};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      addends[j][0] = 10'(signed'(in_samples[8*j+:8]));
      for (int i = 0; i < 5; i++) begin
        if (!window_present[4+j-i]) begin
          addends[j][i+1] = '0;
        end else if (window_bits[4+j-i]) begin
          addends[j][i+1] = 10'(signed'(g_negated[i]));
        end else begin
          addends[j][i+1] = 10'(signed'(g[i]));
        end
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    ppp_csa_tree #(
      .ROWS  (6),
      .WIDTH (10)
    ) u_tree (
      .rows   (addends[j]),
      .result (partial[j])
    );

    assign difference[j] = partial[j][0] + partial[j][1];
  end

  ppp_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (mid_gclk)
  );

  always_ff @(posedge mid_gclk) begin
    mid_bits       <= in_bits;
    mid_samples    <= in_samples;
    mid_difference <= difference;
  end

  // STAGE 3: RESIDUAL
  logic [3:0][6:0] residual;
  logic            res_gclk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (signed'(mid_difference[j]) > 10'sd63) begin
        residual[j] = 7'h3f;
      end else if (signed'(mid_difference[j]) < -10'sd64) begin
        residual[j] = 7'h40;
      end else begin
        residual[j] = mid_difference[j][6:0];
      end
    end
  end

  ppp_clock_gate u_res_gate (
    .clk       (clk),
    .enable    (frame_valid),
    .scan_en   (scan_en),
    .gated_clk (res_gclk)
  );

  always_ff @(posedge res_gclk) begin
    res_bits      <= mid_bits;
    res_samples   <= mid_samples;
    res_residuals <= residual;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid   <= 1'b0;
      res_start   <= 1'b0;
      res_tag     <= 1'b0;
      res_dropped <= 1'b0;
    end else begin
      res_valid   <= frame_valid;
      res_start   <= frame_start;
      res_tag     <= frame_tag;
      res_dropped <= frame_dropped;
    end
  end

endmodule
