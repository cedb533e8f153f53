// Register ring node on clk_ring with the request side of the core handshake.
module ppp_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        req,
  output logic [24:0] req_word,
  input  logic        ack_async,
  input  logic [17:0] resp_word
);

  localparam logic [1:0] COMMAND_NOP      = 2'd0;
  localparam logic [1:0] COMMAND_WRITE    = 2'd2;
  localparam logic [1:0] COMMAND_RESERVED = 2'd3;

  localparam logic [1:0] FRAME_ACCEPTED   = 2'd0;
  localparam logic [1:0] FRAME_BUSY       = 2'd1;
  localparam logic [1:0] FRAME_CORE_RESET = 2'd2;
  localparam logic [1:0] FRAME_RESERVED   = 2'd3;

  localparam logic [1:0] RESULT_NONE      = 2'd3;

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_running;  // rst_core_n seen high

  ppp_sync #(.STAGES(2)) u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack_sync)
  );

  ppp_sync #(.STAGES(2)) u_core_reset_sync (
    .clk (clk),
    .d   (rst_core_n),
    .q   (core_running)
  );

  // INPUT STAGE
  // After reset the node waits for an idle cycle so that it never takes a
  // byte in the middle of a frame for a hop count.
  logic       idle_seen;
  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] position;  // byte index of in_data, saturates at 7

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    if (rst) begin
      idle_seen <= 1'b0;
      in_valid  <= 1'b0;
      position  <= '0;
    end else begin
      if (!ring_in_valid) idle_seen <= 1'b1;
      in_valid <= ring_in_valid & idle_seen;
      if (!(in_valid && ring_in_valid)) position <= '0;
      else if (position != 3'd7)        position <= position + 3'd1;
    end
  end

  // FRAME DECODE
  logic addressed;
  logic at_hop;
  logic at_command;
  logic at_judge;
  logic at_start;
  logic at_status;

  assign at_hop     = in_valid && position == 3'd0;
  assign at_command = in_valid && addressed && position == 3'd1;
  assign at_judge   = in_valid && addressed && position == 3'd3;
  assign at_start   = in_valid && addressed && position == 3'd4;
  assign at_status  = in_valid && addressed && position == 3'd5;

  // JUDGE AND START
  logic [1:0] command;
  logic [1:0] frame_status;
  logic [1:0] result_code;
  logic [1:0] result_snap;   // result code returned by this frame
  logic [1:0] judged;
  logic       start;
  logic       capture;

  always_comb begin
    if (command == COMMAND_RESERVED)                  judged = FRAME_RESERVED;
    else if (req || ack_sync)                         judged = FRAME_BUSY;
    else if (command != COMMAND_NOP && !core_running) judged = FRAME_CORE_RESET;
    else                                              judged = FRAME_ACCEPTED;
  end

  assign start = at_start && frame_status == FRAME_ACCEPTED && command != COMMAND_NOP;

  // The capture waits one cycle when it meets the judging byte, so that the
  // data bytes of the answer always come from one result.
  assign capture = req && ack_sync && !at_judge;

  always_ff @(posedge clk) begin
    if (rst) begin
      addressed    <= 1'b0;
      command      <= COMMAND_NOP;
      frame_status <= FRAME_ACCEPTED;
      result_snap  <= RESULT_NONE;
      result_code  <= RESULT_NONE;
      req          <= 1'b0;
    end else begin
      if (at_hop)     addressed <= in_data == 8'd0;
      if (at_command) command   <= in_data[1:0];

      if (at_judge) begin
        frame_status <= judged;
        result_snap  <= result_code;
      end

      if (capture)       result_code <= resp_word[17:16];
      else if (at_judge) result_code <= RESULT_NONE;

      if (start)        req <= 1'b1;
      else if (capture) req <= 1'b0;
    end
  end

  // RESULT DATA
  logic        result_clk;
  logic [15:0] result_data;

  ppp_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= resp_word[15:0];
  end

  // REQUEST WORD
  // Address, data low and data high shift in from bytes 2 to 4 and stay
  // frozen while the request is high.
  logic        word_load;
  logic        word_clk;
  logic        word_write;
  logic [23:0] word_bytes;

  assign word_load = in_valid && addressed && !req
                     && (position == 3'd2 || position == 3'd3 || position == 3'd4);

  ppp_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_write <= command == COMMAND_WRITE;
    word_bytes <= {word_bytes[15:0], in_data};
  end

  assign req_word = {word_write, word_bytes[23:16], word_bytes[7:0], word_bytes[15:8]};

  // OUTPUT STAGE
  logic [7:0] answer_low;
  logic [7:0] answer_high;
  logic [7:0] forward;

  assign answer_low  = (result_code == RESULT_NONE) ? 8'd0 : result_data[7:0];
  assign answer_high = (result_snap == RESULT_NONE) ? 8'd0 : result_data[15:8];

  always_comb begin
    if (at_hop)         forward = in_data - 8'd1;
    else if (at_judge)  forward = answer_low;
    else if (at_start)  forward = answer_high;
    else if (at_status) forward = {4'd0, result_snap, frame_status};
    else                forward = in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= in_valid ? forward : 8'd0;
    end
  end

endmodule
