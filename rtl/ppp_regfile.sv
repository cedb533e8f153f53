// Register file on clk_core with the responder side of the ring handshake.
module ppp_regfile
  import ppp_pkg::*;
#(
  parameter int NUM_EVENTS = 7
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req_async,
  input  logic [24:0] req_word,
  output logic        ack,
  output logic [17:0] resp_word,
  input  logic        codeword_start,
  output logic        apply_waiting,
  input  logic        apply_done,
  output coef_set_t   shadow_set,
  output coef_set_t   pending_set,
  input  logic        count_short,
  input  logic        count_dropped,
  input  logic        count_codeword,
  input  logic        count_corrected,
  input  logic        count_uncorrectable
);

  localparam logic [7:0] ADDR_INFO      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL   = 8'h01;
  localparam logic [7:0] ADDR_APPLY     = 8'h02;
  localparam logic [7:0] ADDR_EVENT_EN  = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_G0        = 8'h08;
  localparam logic [7:0] ADDR_F0        = 8'h10;
  localparam logic [7:0] ADDR_H0        = 8'h18;
  localparam logic [7:0] ADDR_E0        = 8'h20;
  localparam logic [7:0] ADDR_COUNTER0  = 8'h30;

  localparam int COUNTERS = 5;

  localparam logic [1:0] RESULT_DONE    = 2'd0;
  localparam logic [1:0] RESULT_REFUSED = 2'd1;
  localparam logic [1:0] RESULT_ERROR   = 2'd2;

  typedef enum logic [1:0] {
    APPLY_IDLE    = 2'd0,
    APPLY_WAITING = 2'd1,
    APPLY_BUSY    = 2'd2
  } apply_state_t;

  // RESPONDER
  logic req_sync;
  logic armed;    // request seen low since reset
  logic access;   // first cycle of a new request
  logic perform;  // access that reaches the registers

  ppp_sync #(.STAGES(3)) u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
  );

  assign access  = req_sync && !ack && !rst;
  assign perform = access && armed;

  // A raised acknowledge is held through a core reset while the request is
  // high, so the node still captures a whole response word. A request that
  // was already high when the reset ended is answered with an error.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      if (!req_sync) ack <= 1'b0;
    end else begin
      if (!req_sync) armed <= 1'b1;
      if (access)         ack <= 1'b1;
      else if (!req_sync) ack <= 1'b0;
    end
  end

  // REQUEST DECODE
  logic        write;
  logic [7:0]  addr;
  logic [15:0] wdata;

  assign {write, addr, wdata} = req_word;

  // SHADOW WRITE
  coef_set_t shadow_next;
  logic      shadow_hit;

  always_comb begin
    shadow_next = shadow_set;
    shadow_hit  = 1'b0;

    if (addr == ADDR_CONTROL) begin
      shadow_next.correct_en = wdata[0];
      shadow_hit             = 1'b1;
    end
    if (addr == ADDR_EVENT_EN) begin
      shadow_next.event_en[NUM_EVENTS-1:0] = wdata[NUM_EVENTS-1:0];
      shadow_hit                           = 1'b1;
    end
    if (addr == ADDR_THRESHOLD) begin
      shadow_next.threshold = wdata;
      shadow_hit            = 1'b1;
    end
    for (int i = 0; i < 5; i++) begin
      if (addr == ADDR_G0 + 8'(i)) begin
        shadow_next.g[i] = wdata[5:0];
        shadow_hit       = 1'b1;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (addr == ADDR_F0 + 8'(i)) begin
        shadow_next.f[i] = wdata[5:0];
        shadow_hit       = 1'b1;
      end
    end
    for (int i = 0; i < 7; i++) begin
      if (addr == ADDR_H0 + 8'(i)) begin
        shadow_next.h[i] = wdata[7:0];
        shadow_hit       = 1'b1;
      end
    end
    for (int e = 0; e < NUM_EVENTS; e++) begin
      if (addr == ADDR_E0 + 8'(e)) begin
        shadow_next.energy[e] = wdata[14:0];
        shadow_hit            = 1'b1;
      end
    end
  end

  // APPLY CONTROL
  apply_state_t apply_state;
  logic         apply_hit;
  logic         take_set;  // codeword start copies the shadow set
  logic         refused;
  logic         shadow_load;
  logic         apply_request;

  assign apply_hit = addr == ADDR_APPLY;
  assign take_set  = apply_state == APPLY_WAITING && codeword_start;

  // A shadow write or APPLY in the cycle in which a codeword start takes the
  // waiting set is refused, because the set copied at that edge misses it.
  assign refused       = perform && write && (shadow_hit || apply_hit)
                         && (apply_state == APPLY_BUSY || take_set);
  assign shadow_load   = perform && write && shadow_hit && !refused;
  assign apply_request = perform && write && apply_hit && !refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_state <= APPLY_IDLE;
    end else begin
      case (apply_state)
        APPLY_IDLE:    if (apply_request) apply_state <= APPLY_WAITING;
        APPLY_WAITING: if (codeword_start)   apply_state <= APPLY_BUSY;
                       else if (shadow_load) apply_state <= APPLY_IDLE;
        APPLY_BUSY:    if (apply_done) apply_state <= APPLY_IDLE;
        default:       apply_state <= APPLY_IDLE;
      endcase
    end
  end

  assign apply_waiting = apply_state == APPLY_WAITING;

  // SHADOW AND PENDING SETS
  logic shadow_clk;
  logic pending_clk;

  ppp_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_load | rst),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) shadow_set <= coef_reset_value(NUM_EVENTS);
    else     shadow_set <= shadow_next;
  end

  ppp_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (take_set | rst),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) pending_set <= coef_reset_value(NUM_EVENTS);
    else     pending_set <= shadow_set;
  end

  // COUNTERS
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][15:0] counter_value;

  assign counter_event = {count_dropped, count_short, count_uncorrectable,
                          count_corrected, count_codeword};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_clear[i] = perform && write && addr == ADDR_COUNTER0 + 8'(i);

    ppp_regfile_counter u_counter (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .count   (counter_event[i]),
      .clear   (counter_clear[i]),
      .value   (counter_value[i])
    );
  end

  // READ MUX
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    case (addr)
      ADDR_INFO:      read_data = {8'h50, 4'd0, 4'(NUM_EVENTS)};
      ADDR_CONTROL:   read_data[0] = shadow_set.correct_en;
      ADDR_APPLY:     read_data[1:0] = apply_state;
      ADDR_EVENT_EN:  read_data[MAX_EVENTS-1:0] = shadow_set.event_en;
      ADDR_THRESHOLD: read_data = shadow_set.threshold;
      default:        ;
    endcase
    for (int i = 0; i < 5; i++) begin
      if (addr == ADDR_G0 + 8'(i)) read_data[5:0] = shadow_set.g[i];
    end
    for (int i = 0; i < 3; i++) begin
      if (addr == ADDR_F0 + 8'(i)) read_data[5:0] = shadow_set.f[i];
    end
    for (int i = 0; i < 7; i++) begin
      if (addr == ADDR_H0 + 8'(i)) read_data[7:0] = shadow_set.h[i];
    end
    for (int e = 0; e < NUM_EVENTS; e++) begin
      if (addr == ADDR_E0 + 8'(e)) read_data[14:0] = shadow_set.energy[e];
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (addr == ADDR_COUNTER0 + 8'(i)) read_data = counter_value[i];
    end
  end

  // RESPONSE
  logic [1:0]  result;
  logic [15:0] result_data;
  logic        resp_clk;

  always_comb begin
    if (!armed) begin
      result      = RESULT_ERROR;
      result_data = '0;
    end else if (refused) begin
      result      = RESULT_REFUSED;
      result_data = '0;
    end else begin
      result      = RESULT_DONE;
      result_data = write ? 16'd0 : read_data;
    end
  end

  ppp_clock_gate u_resp_gate (
    .clk       (clk),
    .enable    (access | rst),
    .scan_en   (scan_en),
    .gated_clk (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (rst) begin
      if (!req_sync) resp_word <= '0;
    end else begin
      resp_word <= {result, result_data};
    end
  end

endmodule
