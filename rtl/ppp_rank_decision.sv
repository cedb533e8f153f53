// Correction decision of a complete codeword from the bin of its syndrome.
module ppp_rank_decision
  import ppp_pkg::*;
#(
  parameter int NUM_EVENTS = 7
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  coef_set_t         pending_set,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              load,          // tagged beat 0 at stage 17
  input  logic              last,          // beat 63 at stage 17
  input  logic [3:0]        syndrome,      // held from beat 63 to the next one
  input  logic [15:1]       bin_valid,
  input  logic [15:1][15:0] bin_metric,
  input  logic [15:1][7:0]  bin_position,
  input  logic [15:1]       bin_twin,
  output logic              dec_valid,
  output logic              dec_correct,
  output logic [7:0]        dec_position,
  output logic [3:0]        dec_event,
  output logic [3:0]        dec_syndrome,
  output logic              dec_uncorrectable,
  output logic              count_codeword,
  output logic              count_corrected,
  output logic              count_uncorrectable
);

  localparam int TWIN = 7;
  localparam coef_set_t RESET_SET = coef_reset_value(NUM_EVENTS);

  // EVENT TABLES
  typedef logic [15:0][3:0] nibble_table_t;

  function automatic nibble_table_t alpha_powers();
    nibble_table_t powers;
    for (int q = 0; q < 16; q++) begin
      powers[q] = alpha_pow(q);
    end
    return powers;
  endfunction

  // Event 7 shares its constant with event 6 and is told apart by the twin
  // bit. The loop runs downwards so that event 6 keeps the shared entry.
  function automatic nibble_table_t class_events();
    nibble_table_t events;
    events = '0;
    for (int e = NUM_EVENTS - 1; e >= 0; e--) begin
      events[event_syndrome_const(e)] = 4'(e);
    end
    return events;
  endfunction

  localparam nibble_table_t ALPHA_POWERS = alpha_powers();
  localparam nibble_table_t CLASS_EVENTS = class_events();

  // ACTIVE COPY
  // The copy changes as the tagged beat 0 enters stage 18, so the compare
  // below always sees the set of the codeword that it decides.
  logic               config_clk;
  logic signed [15:0] threshold;
  logic               correct_en;

  ppp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (load | rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      threshold <= RESET_SET.threshold;
      correct_en <= RESET_SET.correct_en;
    end else begin
      threshold <= pending_set.threshold;
      correct_en <= pending_set.correct_en;
    end
  end

  // CONTROL
  logic decide_18;
  logic decide_19;
  logic decide_20;
  logic decide_21;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_18 <= 1'b0;
      decide_19 <= 1'b0;
      decide_20 <= 1'b0;
      decide_21 <= 1'b0;
    end else begin
      decide_18 <= last;
      decide_19 <= decide_18;
      decide_20 <= decide_19;
      decide_21 <= decide_20;
    end
  end

  // BIN SELECT, STAGE 18
  // There is no bin 0, so nothing is chosen for a zero syndrome.
  logic        chosen_valid_next;
  logic [15:0] chosen_metric_next;
  logic [7:0]  chosen_position_next;
  logic        chosen_twin_next;

  always_comb begin
    logic hit;
    chosen_valid_next = 1'b0;
    chosen_metric_next = '0;
    chosen_position_next = '0;
    chosen_twin_next = 1'b0;
    for (int s = 1; s < 16; s++) begin
      hit = syndrome == 4'(s);
      chosen_valid_next = chosen_valid_next | (hit & bin_valid[s]);
      chosen_metric_next = chosen_metric_next | ({16{hit}} & bin_metric[s]);
      chosen_position_next = chosen_position_next | ({8{hit}} & bin_position[s]);
      chosen_twin_next = chosen_twin_next | (hit & bin_twin[s]);
    end
  end

  logic               chosen_clk;
  logic               chosen_valid;
  logic signed [15:0] chosen_metric;
  logic [7:0]         chosen_position;
  logic               chosen_twin;

  ppp_clock_gate u_chosen_gate (
    .clk       (clk),
    .enable    (last),
    .scan_en   (scan_en),
    .gated_clk (chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    chosen_valid <= chosen_valid_next;
    chosen_metric <= chosen_metric_next;
    chosen_position <= chosen_position_next;
    chosen_twin <= chosen_twin_next;
  end

  // THRESHOLD AND EVENT CLASS, STAGE 19
  // Bin S at position k holds the event whose constant is S alpha^(k mod 15).
  // Since 16 = 1 modulo 15, k mod 15 follows from the sum of the two nibbles
  // of k, and alpha^15 = 1 covers the one value left at 15.
  logic [4:0] exponent_sum;
  logic [3:0] exponent;
  logic [3:0] event_class_next;
  logic       correct_next;
  logic       uncorrectable_next;

  assign exponent_sum = chosen_position[7:4] + chosen_position[3:0];
  assign exponent = exponent_sum >= 5'd15 ? 4'(exponent_sum - 5'd15) : exponent_sum[3:0];
  assign event_class_next = gf_mul(syndrome, ALPHA_POWERS[exponent]);
  assign correct_next = chosen_valid & correct_en & (chosen_metric > threshold);
  assign uncorrectable_next = (|syndrome) & ~correct_next;

  logic       descriptor_clk;
  logic       correct;
  logic       uncorrectable;
  logic [3:0] event_class;

  ppp_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (decide_18),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    correct <= correct_next;
    uncorrectable <= uncorrectable_next;
    event_class <= event_class_next;
  end

  // EVENT, STAGE 20
  logic       event_clk;
  logic [3:0] event_index;

  ppp_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (decide_19),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_index <= chosen_twin ? 4'(TWIN) : CLASS_EVENTS[event_class];
  end

  // DESCRIPTOR AND COUNTS
  // The descriptor registers hold until the next decision, at least 64
  // cycles later, so only the valid is delayed to stage 21.
  assign dec_valid = decide_21;
  assign dec_correct = correct;
  assign dec_position = chosen_position;
  assign dec_event = event_index;
  assign dec_syndrome = syndrome;
  assign dec_uncorrectable = uncorrectable;

  assign count_codeword = decide_19;
  assign count_corrected = decide_19 & correct;
  assign count_uncorrectable = decide_19 & uncorrectable;

endmodule
