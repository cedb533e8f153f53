// Read select, descriptor hold and bit correction, stages 85 and 86.
module ppp_back_correct #(
  parameter int NUM_EVENTS = 7
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // STAGE 84
  input  logic        valid_84,
  input  logic        start_84,
  input  logic [63:0] read_data,
  input  logic        dec_valid,
  input  logic        dec_correct,
  input  logic [7:0]  dec_position,
  input  logic [3:0]  dec_event,
  input  logic [3:0]  dec_syndrome,
  input  logic        dec_uncorrectable,

  // STAGE 86
  input  logic        valid_85,
  output logic [3:0]  bits_86,
  output logic [3:0]  flips_86,
  output logic [31:0] samples_86,
  output logic [27:0] residuals_86,
  output logic [6:0]  status_86
);

  import ppp_pkg::*;

  // flipped offsets of an event, offset 0 in bit 0
  function automatic logic [MAX_EVENT_LEN-1:0] event_offsets(input logic [3:0] event_index);
    logic [MAX_EVENT_LEN-1:0] offsets;
    pattern_t                 pattern;
    offsets = '0;
    for (int unsigned e = 0; e < NUM_EVENTS; e++) begin
      pattern = event_pattern(e);
      if (event_index == 4'(e)) begin
        for (int i = 0; i < MAX_EVENT_LEN; i++) begin
          offsets[i] = |pattern[i];
        end
      end
    end
    return offsets;
  endfunction

  // STAGE 85
  localparam int FLIP_BITS = MAX_EVENT_LEN + LANES - 1;

  logic                 clk_85;
  logic [63:0]          entry_85;
  logic [6:0]           status_85;    // short, uncorrectable, corrected, syndrome
  logic [5:0]           event_wait;   // beats left before the event's first beat
  logic [FLIP_BITS-1:0] event_flips;  // from the event's first beat on
  logic [3:0]           flips_85;

  ppp_clock_gate u_gate_85 (
    .clk       (clk),
    .enable    (valid_84 | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_85)
  );

  // Status is taken with every beat but is read only with beat 0.
  always_ff @(posedge clk_85) begin
    entry_85 <= read_data;
    status_85 <= {~dec_valid,
                  dec_valid & dec_uncorrectable,
                  dec_valid & dec_correct,
                  {4{dec_valid}} & dec_syndrome};
  end

  // Beat 0 loads the descriptor, and it is held until the next beat 0.
  always_ff @(posedge clk_85) begin
    if (rst) begin
      event_wait <= '0;
      event_flips <= '0;
    end else if (start_84) begin
      event_wait <= dec_position[7:2];
      event_flips <= (dec_valid & dec_correct)
                   ? FLIP_BITS'(event_offsets(dec_event)) << dec_position[1:0]
                   : '0;
    end else if (event_wait != 6'd0) begin
      event_wait <= event_wait - 6'd1;
    end else begin
      event_flips <= event_flips >> LANES;
    end
  end

  assign flips_85 = (event_wait == 6'd0) ? event_flips[3:0] : 4'd0;

  // STAGE 86
  logic clk_86;

  ppp_clock_gate u_gate_86 (
    .clk       (clk),
    .enable    (valid_85),
    .scan_en   (scan_en),
    .gated_clk (clk_86)
  );

  always_ff @(posedge clk_86) begin
    bits_86 <= entry_85[35:32] ^ flips_85;
    flips_86 <= flips_85;
    samples_86 <= entry_85[31:0];
    residuals_86 <= entry_85[63:36];
    status_86 <= status_85;
  end

endmodule
