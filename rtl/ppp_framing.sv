// Input register, apply tag and codeword framing (stages 1 and 2).
module ppp_framing (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // DETECTOR
  input  logic        det_valid,
  input  logic        det_start,
  input  logic [3:0]  det_bits,
  input  logic [31:0] det_samples,
  input  logic        apply_waiting,
  output logic        apply_load,

  // STAGE 1
  output logic        in_valid,
  output logic [3:0]  in_bits,
  output logic [31:0] in_samples,

  // STAGE 2
  output logic        frame_valid,
  output logic        frame_start,
  output logic        frame_tag,
  output logic        frame_dropped,
  output logic        count_short,
  output logic        count_dropped
);

  // INPUT REGISTER
  logic in_gclk;
  logic in_start;
  logic in_tag;

  assign apply_load = det_valid & det_start & apply_waiting;

  ppp_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (det_valid),
    .scan_en   (scan_en),
    .gated_clk (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_start   <= det_start;
    in_bits    <= det_bits;
    in_samples <= det_samples;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_tag   <= 1'b0;
    end else begin
      in_valid <= det_valid;
      in_tag   <= apply_load;
    end
  end

  // FRAMING
  logic       open;       // codeword started and not yet at 64 beats
  logic [5:0] beat;       // index of the last accepted beat
  logic       drop_seen;  // a beat was dropped since the last start
  logic       start_beat;
  logic       next_beat;
  logic       drop_beat;
  logic       close_short;
  logic       frame_gclk;

  assign start_beat  = in_valid & in_start;
  assign next_beat   = in_valid & ~in_start & open;
  assign drop_beat   = in_valid & ~in_start & ~open;
  assign close_short = open & (~in_valid | in_start);

  ppp_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (in_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (frame_gclk)
  );

  // The index runs on after a dropped beat, but only a start can follow one.
  always_ff @(posedge frame_gclk) begin
    if (rst) begin
      beat      <= '0;
      drop_seen <= 1'b0;
    end else begin
      beat      <= start_beat ? 6'd0 : beat + 6'd1;
      drop_seen <= drop_beat | (drop_seen & ~start_beat);
    end
  end

  // The beat after index 62 is the 64th and closes the codeword.
  always_ff @(posedge clk) begin
    if (rst) begin
      open          <= 1'b0;
      frame_valid   <= 1'b0;
      frame_start   <= 1'b0;
      frame_tag     <= 1'b0;
      frame_dropped <= 1'b0;
      count_short   <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      open          <= start_beat | (next_beat & (beat != 6'd62));
      frame_valid   <= start_beat | next_beat;
      frame_start   <= start_beat;
      frame_tag     <= in_tag;
      frame_dropped <= start_beat & drop_seen;
      count_short   <= close_short;
      count_dropped <= drop_beat;
    end
  end

endmodule
