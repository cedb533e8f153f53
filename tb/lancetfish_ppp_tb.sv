`timescale 1ns / 1ps

module lancetfish_ppp_tb;

  import ppp_tb_pkg::*;

  // DUT
  logic        clk_core       = 1'b0;
  logic        clk_ring       = 1'b0;
  logic        rst_core_n     = 1'b0;
  logic        rst_ring_n     = 1'b0;
  logic        det_valid      = 1'b0;
  logic        det_start      = 1'b0;
  logic [3:0]  det_bits       = '0;
  logic [31:0] det_samples    = '0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_in_data   = '0;
  logic        scan_en        = 1'b0;
  logic [8:0]  scan_in        = '0;

  logic        out_valid;
  logic        out_start;
  logic [3:0]  out_bits;
  logic [31:0] out_samples;
  logic [27:0] out_residuals;
  logic [7:0]  out_status;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  lancetfish_ppp dut (
    .clk_core       (clk_core),
    .det_valid      (det_valid),
    .det_start      (det_start),
    .det_bits       (det_bits),
    .det_samples    (det_samples),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_bits       (out_bits),
    .out_samples    (out_samples),
    .out_residuals  (out_residuals),
    .out_status     (out_status),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string  test_name = "";
  bit     failed = 1'b0;
  bit     finished = 1'b0;
  real    core_period = 1.0;
  real    core_period_run = 1.0;
  real    ring_period = 10.03;  // drifts 0.3% against clk_core to sweep the phase
  real    ring_start_ns = 0.0;
  real    watchdog_ns = 2.5e5;

  // SEED
  int unsigned seed = 1;
  int unsigned rand_state = 32'h2545_f491;

  // xorshift32, repeatable from the seed
  function automatic int unsigned rand_next();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return rand_state;
  endfunction

  function automatic int rand_below(input int limit);
    int unsigned bound = limit;
    return int'(rand_next() % bound);
  endfunction

  function automatic void fail(input string why);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, why);
      $error("%s", why);
    end
    $finish;
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.0;
    end
    if (core_period > 0.0) begin
      while (!finished) #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    wait (ring_start_ns > 0.0);
    #(ring_start_ns);
    while (!finished) #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // A passing run stops the clocks and lets the event queue drain, so that
  // nothing but the simulator's summary follows the verdict.
  initial begin
    while (!finished) begin
      #1000;
      if ($realtime > watchdog_ns) fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    end
  end

  // CASE DATA
  logic [39:0] beat_mem     [BEAT_WORDS];
  logic [75:0] expected_mem [EXPECT_WORDS];
  logic [31:0] table_mem    [TABLE_WORDS];
  int          num_sets;
  int          num_segments;

  function automatic int tab(input int address);
    return int'(table_mem[address]);
  endfunction

  function automatic int seg_word(input int segment, input int field);
    return int'(table_mem[TAB_SEG_BASE + segment * TAB_SEG_STRIDE + field]);
  endfunction

  function automatic int set_count(input int set);
    return int'(table_mem[TAB_SET_BASE + set * TAB_SET_STRIDE]);
  endfunction

  function automatic logic [31:0] set_write(input int set, input int index);
    return table_mem[TAB_SET_BASE + set * TAB_SET_STRIDE + 1 + index];
  endfunction

  task automatic load_cases(input int run_index);
    string base;
    string path;
    int    fd;
    base = {"tests/cases/", test_name};
    foreach (table_mem[i]) table_mem[i] = '0;

    // every file must exist before $readmemh, which would stop without a reason
    path = {base, "_table.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open case file ", path});
    $fclose(fd);
    $readmemh(path, table_mem);
    path = {base, "_beats.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open case file ", path});
    $fclose(fd);
    $readmemh(path, beat_mem);
    path = {base, "_expect.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open case file ", path});
    $fclose(fd);
    $readmemh(path, expected_mem);

    if (table_mem[TAB_MAGIC] !== CASE_MAGIC) fail({"bad magic word in ", base, "_table.hex"});
    if (tab(TAB_RUN) != run_index) fail({"case files do not belong to run ", test_name});
    if (tab(TAB_BEAT_WORDS) > BEAT_WORDS || tab(TAB_EXPECT_WORDS) > EXPECT_WORDS) begin
      fail("case files exceed the bench memories");
    end
    if ((tab(TAB_BEAT_WORDS) > 0 && $isunknown(beat_mem[tab(TAB_BEAT_WORDS) - 1])) ||
        (tab(TAB_EXPECT_WORDS) > 0 && $isunknown(expected_mem[tab(TAB_EXPECT_WORDS) - 1]))) begin
      fail("case files are shorter than their table says");
    end
    num_sets = tab(TAB_SETS);
    num_segments = tab(TAB_SEGMENTS);
  endtask

  // segment cycle of the n-th codeword start in a segment's stimulus
  function automatic int codeword_start(input int segment, input int n);
    int offset = seg_word(segment, SEG_BEAT_OFFSET);
    int found = 0;
    for (int j = 0; j < seg_word(segment, SEG_BEAT_COUNT); j++) begin
      if (beat_mem[offset + j][37] && beat_mem[offset + j][36]) begin
        if (found == n) return j;
        found++;
      end
    end
    return -1;
  endfunction

  // CORE SIDE ENGINE
  // Outputs are sampled at the rising edge of clk_core before any register
  // moves, as the values of the cycle that ends there. The beat of cycle t is
  // driven during cycle t and taken at the edge that ends it.
  event    core_tick;
  longint  core_cycle = 0;

  bit      core_pulse_req = 1'b0;
  int      core_pulse_len = 0;
  int      core_pulse_segment = -1;
  int      core_pulse_left = 0;
  bit      core_pulse_ring = 1'b0;  // rst_ring_n falls with rst_core_n
  bit      core_in_reset = 1'b1;
  longint  core_reset_fall = 0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  realtime core_edge_time = 0;

  bit      noise_on = 1'b0;
  bit      core_unchecked = 1'b0;

  bit      seg_req = 1'b0;
  int      seg_req_id = -1;
  int      seg_id = -1;
  longint  seg_start_cycle = 0;
  bit      seg_aborted = 1'b0;

  bit      play_on = 1'b0;
  int      play_ptr = 0;
  int      play_end = 0;
  longint  start_log [4096];
  int      start_count = 0;

  bit      chk_on = 1'b0;
  int      chk_base = 0;
  int      chk_len = 0;
  int      chk_index = 0;
  int      chk_candidates = 1;
  int      chk_winner = -1;
  bit          cand_alive     [MAX_CANDIDATES];
  bit          cand_have_last [MAX_CANDIDATES];
  logic [63:0] cand_last      [MAX_CANDIDATES];
  string       cand_error     [MAX_CANDIDATES];

  bit          have_last = 1'b0;
  logic [63:0] last_data = '0;

  bit      fig_on = 1'b0;
  longint  fig_first_start = -1;
  longint  fig_last_valid = -1;
  longint  fig_beats = 0;
  longint  fig_in_queue [$];
  longint  fig_latency_min = 1 << 30;
  longint  fig_latency_max = -1;
  int      fig_codewords = 0;

  function automatic logic [73:0] out_word();
    return {out_valid, out_start, out_status, out_bits, out_samples, out_residuals};
  endfunction

  function automatic string port_diff(input logic [73:0] want, input logic [73:0] got,
                                      input bit check_data);
    if (want[73] !== got[73]) return $sformatf("out_valid expected %0d got %0d", want[73], got[73]);
    if (want[72] !== got[72]) return $sformatf("out_start expected %0d got %0d", want[72], got[72]);
    if (want[71:64] !== got[71:64]) begin
      return $sformatf("out_status expected %02h got %02h", want[71:64], got[71:64]);
    end
    if (!check_data) return "";
    if (want[63:60] !== got[63:60]) begin
      return $sformatf("out_bits expected %01h got %01h", want[63:60], got[63:60]);
    end
    if (want[59:28] !== got[59:28]) begin
      return $sformatf("out_samples expected %08h got %08h", want[59:28], got[59:28]);
    end
    if (want[27:0] !== got[27:0]) begin
      return $sformatf("out_residuals expected %07h got %07h", want[27:0], got[27:0]);
    end
    return "";
  endfunction

  // Compares one cycle, and tracks the data the outputs must hold while invalid.
  function automatic string out_compare(input logic [73:0] want, input logic [73:0] got,
                                        inout bit held, inout logic [63:0] hold);
    string diff;
    if (want[73]) begin
      diff = port_diff(want, got, 1'b1);
      held = 1'b1;
      hold = want[63:0];
    end else begin
      diff = port_diff({want[73:64], hold}, got, held);
      if (diff != "" && held && want[73:64] === got[73:64]) diff = {diff, " (held from the last beat)"};
    end
    return diff;
  endfunction

  task automatic start_segment(input int segment);
    seg_id = segment;
    seg_start_cycle = core_cycle;
    seg_aborted = 1'b0;
    play_ptr = seg_word(segment, SEG_BEAT_OFFSET);
    play_end = play_ptr + seg_word(segment, SEG_BEAT_COUNT);
    play_on = (play_end > play_ptr);
    start_count = 0;
    chk_base = seg_word(segment, SEG_EXPECT_OFFSET);
    chk_len = seg_word(segment, SEG_EXPECT_COUNT);
    chk_candidates = seg_word(segment, SEG_CANDIDATES);
    if (chk_candidates < 1 || chk_candidates > MAX_CANDIDATES) fail("bad candidate count in the case table");
    chk_index = 0;
    chk_winner = -1;
    chk_on = (chk_len > 0);
    for (int k = 0; k < MAX_CANDIDATES; k++) begin
      cand_alive[k] = (k < chk_candidates);
      cand_have_last[k] = have_last;
      cand_last[k] = last_data;
      cand_error[k] = "";
    end
  endtask

  task automatic core_observe();
    logic [73:0] got;
    string       diff;
    int          alive;
    got = out_word();

    if (rst_core_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_fall = core_cycle;
        have_last = 1'b0;
        core_unchecked = 1'b0;
        if (chk_on) begin
          chk_on = 1'b0;
          seg_aborted = 1'b1;
        end
      end
      // five cycles clear the core, one more for margin
      if (core_cycle - core_reset_fall >= 7 && core_cycle > 8) begin
        if ($isunknown(got[73:64]) || got[73:64] != '0) begin
          fail($sformatf("core cycle %0d, %0d cycles into core reset: out_valid %b out_start %b out_status %02h, expected all 0",
                         core_cycle, core_cycle - core_reset_fall, got[73], got[72], got[71:64]));
        end
      end
      return;
    end
    core_in_reset = 1'b0;
    if (core_cycle <= 8) return;

    if ($isunknown(got[73:64])) begin
      fail($sformatf("core cycle %0d: control output unknown (out_valid %b out_start %b out_status %b)",
                     core_cycle, got[73], got[72], got[71:64]));
    end

    if (chk_on) begin
      for (int k = 0; k < chk_candidates; k++) begin
        if (!cand_alive[k]) continue;
        diff = out_compare(expected_mem[chk_base + k * chk_len + chk_index][73:0], got,
                           cand_have_last[k], cand_last[k]);
        if (diff != "") begin
          cand_alive[k] = 1'b0;
          cand_error[k] = $sformatf("segment %0d cycle %0d (core cycle %0d): %s",
                                    seg_id, chk_index, core_cycle, diff);
          if (chk_candidates == 1) fail(cand_error[k]);
        end
      end
      alive = 0;
      for (int k = 0; k < chk_candidates; k++) alive += int'(cand_alive[k]);
      if (alive == 0) begin
        for (int k = 0; k < chk_candidates; k++) begin
          $display("  switch at codeword %0d: %s", seg_word(seg_id, SEG_FIRST_SWITCH) + k, cand_error[k]);
        end
        fail($sformatf("segment %0d: output matches no expected stream", seg_id));
      end
      chk_index++;
      if (chk_index == chk_len) begin
        if (alive != 1) fail($sformatf("segment %0d: %0d expected streams match, not exactly one", seg_id, alive));
        for (int k = 0; k < chk_candidates; k++) begin
          if (cand_alive[k]) chk_winner = k;
        end
        have_last = cand_have_last[chk_winner];
        last_data = cand_last[chk_winner];
        chk_on = 1'b0;
      end
    end else if (!core_unchecked) begin
      diff = out_compare('0, got, have_last, last_data);
      if (diff != "") fail($sformatf("core cycle %0d, no beat due: %s", core_cycle, diff));
    end

    if (fig_on) begin
      if (got[72]) begin
        if (fig_first_start < 0) fig_first_start = core_cycle;
        if (fig_in_queue.size() == 0) fail($sformatf("core cycle %0d: out_start without a codeword in", core_cycle));
        begin
          longint latency = core_cycle - fig_in_queue.pop_front();
          if (latency < fig_latency_min) fig_latency_min = latency;
          if (latency > fig_latency_max) fig_latency_max = latency;
          fig_codewords++;
        end
      end
      if (got[73]) begin
        fig_beats++;
        fig_last_valid = core_cycle;
      end
    end
  endtask

  task automatic core_drive();
    logic [39:0] word;
    if (play_on) begin
      word = beat_mem[play_ptr];
      {det_valid, det_start, det_bits, det_samples} = word[37:0];
      if (word[37] && word[36]) begin
        if (start_count < 4096) start_log[start_count] = core_cycle;
        start_count++;
        if (fig_on) fig_in_queue.push_back(core_cycle);
      end
      play_ptr++;
      if (play_ptr == play_end) play_on = 1'b0;
    end else if (noise_on) begin
      // random beats that no output is checked against until the next core reset
      det_valid = rand_below(8) != 0;
      det_start = det_valid && rand_below(24) == 0;
      det_bits = 4'(rand_next());
      det_samples = rand_next();
      core_unchecked = 1'b1;
    end else begin
      {det_valid, det_start, det_bits, det_samples} = '0;
    end
  endtask

  always @(posedge clk_core) begin
    bit released;
    core_edge_time = $realtime;
    core_observe();

    // inputs change 40% into the cycle, as the input budget assumes
    #(core_period * 0.4);
    core_cycle++;
    released = 1'b0;
    if (core_pulse_req) begin
      core_pulse_req = 1'b0;
      rst_core_n = 1'b0;
      core_fall_time = $realtime;
      core_pulse_left = core_pulse_len;
      noise_on = 1'b0;
      if (core_pulse_ring) begin
        core_pulse_ring = 1'b0;
        ring_pin_fall();
      end
    end else if (core_pulse_left > 0) begin
      core_pulse_left--;
      if (core_pulse_left == 0) begin
        rst_core_n = 1'b1;
        core_rise_time = $realtime;
        released = 1'b1;
      end
    end

    if (released) begin
      play_on = 1'b0;
      if (core_pulse_segment >= 0) start_segment(core_pulse_segment);
      core_pulse_segment = -1;
    end else if (seg_req) begin
      if (rst_core_n !== 1'b1) fail("segment started while the core is in reset");
      seg_req = 1'b0;
      start_segment(seg_req_id);
    end

    core_drive();
    -> core_tick;
  end

  // Starts a segment in the next core cycle, without waiting for it.
  task automatic seg_launch(input int segment);
    if (chk_on || play_on) fail("segment launched while another one runs");
    seg_req_id = segment;
    seg_req = 1'b1;
    while (seg_req) @(core_tick);
  endtask

  task automatic seg_wait();
    while (chk_on || play_on || seg_req) @(core_tick);
  endtask

  task automatic seg_play(input int segment);
    seg_launch(segment);
    seg_wait();
    if (seg_aborted) fail($sformatf("segment %0d was cut by a reset", segment));
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  // Pulls rst_core_n low for exactly `cycles` clk_core periods; a segment can
  // start in the cycle of the release.
  task automatic core_reset_pulse(input int cycles, input int segment_after, input bit wait_end);
    core_pulse_len = cycles;
    core_pulse_segment = segment_after;
    core_pulse_req = 1'b1;
    if (wait_end) begin
      while (core_pulse_req || core_pulse_left > 0) @(core_tick);
    end
  endtask

  // RING SIDE ENGINE
  // The monitor rebuilds what the node must forward from what the bench
  // drives, two clk_ring cycles later, and collects the answer bytes. It
  // samples at the rising edge like the core side.
  event    ring_tick;
  longint  ring_cycle = 0;

  bit      ring_pulse_req = 1'b0;
  bit      ring_pulse_on = 1'b0;
  int      ring_pulse_len = 0;
  int      ring_pulse_left = 0;    // rising edges still to sample rst_ring_n low
  bit      ring_released_now = 1'b0;
  bit      ring_edge_pending = 1'b0;
  longint  ring_reset_fall = 0;
  longint  ring_reset_rise = -100;
  longint  core_low_seen_ring = 0;   // last ring cycle that saw rst_core_n low

  // Edge log, indexed like ring_cycle: entry c is the edge that samples what
  // the bench drove in ring cycle c.
  localparam int EDGE_LOG = 256;
  realtime edge_time     [EDGE_LOG];
  bit      edge_core_low [EDGE_LOG];
  int      edge_phase    [EDGE_LOG];  // tenths of clk_core since its last rising edge

  typedef enum int {RX_ZERO, RX_FORWARD, RX_ANSWER, RX_SKIP} rx_kind_e;

  typedef struct {
    rx_kind_e   kind;
    bit         maybe;   // all zero is also accepted
    logic [7:0] data;
    int         fid;
    int         answer;
  } rx_expect_t;

  rx_expect_t rx_q0;
  rx_expect_t rx_q1;
  bit         rx_synced = 1'b0;
  bit         rx_prev_valid = 1'b0;
  int         rx_index = 0;
  bit         rx_addressed = 1'b0;
  bit         rx_early_idle = 1'b0;

  int         tx_fid = 0;
  logic [7:0] ans_byte [256][3];
  bit   [2:0] ans_got  [256];

  function automatic rx_expect_t rx_track(input logic valid, input logic [7:0] data, input int fid);
    rx_expect_t e;
    e.kind = RX_ZERO;
    e.maybe = 1'b0;
    e.data = '0;
    e.fid = fid;
    e.answer = -1;
    if (!valid) begin
      rx_prev_valid = 1'b0;
      return e;
    end
    rx_index = rx_prev_valid ? rx_index + 1 : 0;
    rx_prev_valid = 1'b1;
    if (rx_index == 0) begin
      rx_addressed = (data == 8'd0);
      e.kind = RX_FORWARD;
      e.data = data - 8'd1;
    end else if (rx_addressed && rx_index >= 3 && rx_index <= 5) begin
      e.kind = RX_ANSWER;
      e.answer = rx_index - 3;
    end else begin
      e.kind = RX_FORWARD;
      e.data = data;
    end
    return e;
  endfunction

  // expectation for the byte driven in the cycle that ends at this edge
  function automatic rx_expect_t rx_input(input longint cycle);
    rx_expect_t e;
    logic       valid;
    valid = ring_in_valid;
    if (rst_ring_n !== 1'b1) begin
      // bytes up to four cycles after the fall may still be taken
      if (rx_synced && cycle - ring_reset_fall <= 4) begin
        e = rx_track(valid, ring_in_data, tx_fid);
        e.maybe = (cycle - ring_reset_fall >= 4);
      end else begin
        rx_synced = 1'b0;
        rx_prev_valid = valid;
        e = '{RX_ZERO, 1'b0, 8'd0, tx_fid, -1};
      end
      rx_early_idle = 1'b0;
      return e;
    end
    if (!rx_synced) begin
      e = '{RX_ZERO, 1'b0, 8'd0, tx_fid, -1};
      if (!valid) begin
        // the release is three to five edges behind the pin, so only idle
        // cycles from six on are sure to count
        if (cycle >= ring_reset_rise + 6) begin
          rx_synced = 1'b1;
          rx_early_idle = 1'b0;
        end else if (cycle >= ring_reset_rise + 3) begin
          rx_early_idle = 1'b1;
        end
      end else if (!rx_prev_valid && rx_early_idle) begin
        fail($sformatf("ring cycle %0d: bench started a frame while the node may or may not have resynchronized", cycle));
      end
      rx_prev_valid = valid;
      return e;
    end
    return rx_track(valid, ring_in_data, tx_fid);
  endfunction

  task automatic rx_compare(input rx_expect_t e);
    logic       valid;
    logic [7:0] data;
    bit         zero;
    bit         window;
    valid = ring_out_valid;
    data = ring_out_data;
    if (ring_cycle <= 8 || e.kind == RX_SKIP) return;
    if ($isunknown({valid, data})) begin
      fail($sformatf("ring cycle %0d: ring_out unknown (valid %b data %b)", ring_cycle, valid, data));
    end
    zero = (valid == 1'b0 && data == 8'd0);
    // the output register may be cleared from the fourth cycle after a fall on
    window = (ring_cycle - ring_reset_fall >= 4 && ring_cycle - ring_reset_fall <= 7);
    if ((e.maybe || window) && zero) return;
    case (e.kind)
      RX_ZERO: begin
        if (!zero) begin
          fail($sformatf("ring cycle %0d: ring_out valid %0d data %02h, expected nothing (valid 0, data 0)",
                         ring_cycle, valid, data));
        end
      end
      RX_FORWARD: begin
        if (valid !== 1'b1 || data !== e.data) begin
          fail($sformatf("ring cycle %0d: ring_out valid %0d data %02h, expected the forwarded byte %02h",
                         ring_cycle, valid, data, e.data));
        end
      end
      RX_ANSWER: begin
        if (valid !== 1'b1) begin
          fail($sformatf("ring cycle %0d: ring_out valid low in answer byte %0d", ring_cycle, e.answer + 3));
        end
        if (!e.maybe && !window) begin
          ans_byte[e.fid][e.answer] = data;
          ans_got[e.fid][e.answer] = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  always @(posedge clk_ring) begin
    rx_expect_t incoming;
    if (rst_core_n !== 1'b1) core_low_seen_ring = ring_cycle;
    edge_time[ring_cycle % EDGE_LOG] = $realtime;
    edge_core_low[ring_cycle % EDGE_LOG] = (rst_core_n !== 1'b1);
    edge_phase[ring_cycle % EDGE_LOG] = int'($floor(($realtime - core_edge_time) / core_period * 10.0));
    if (ring_pulse_left > 0 && rst_ring_n === 1'b0) ring_pulse_left--;
    ring_edge_pending = 1'b1;
    incoming = rx_input(ring_cycle);
    rx_compare(rx_q1);
    rx_q1 = rx_q0;
    rx_q0 = incoming;

    #(ring_period * 0.4);
    ring_cycle++;
    ring_edge_pending = 1'b0;
    ring_released_now = 1'b0;
    if (ring_pulse_req) begin
      ring_pulse_req = 1'b0;
      ring_pin_fall();
    end else if (ring_pulse_on && ring_pulse_left == 0) begin
      ring_pulse_on = 1'b0;
      rst_ring_n = 1'b1;
      ring_reset_rise = ring_cycle;
      ring_released_now = 1'b1;
    end
    -> ring_tick;
  end

  // Drops rst_ring_n now, from either clock's process. ring_reset_fall is the
  // ring cycle whose edge samples it first.
  function automatic void ring_pin_fall();
    rst_ring_n = 1'b0;
    ring_reset_fall = ring_edge_pending ? ring_cycle + 1 : ring_cycle;
    ring_pulse_left = ring_pulse_len;
    ring_pulse_on = 1'b1;
  endfunction

  function automatic bit ring_pulse_busy();
    return ring_pulse_req || ring_pulse_on;
  endfunction

  function automatic bit core_pulse_busy();
    return core_pulse_req || core_pulse_left > 0;
  endfunction

  initial begin
    rx_q0 = '{RX_SKIP, 1'b0, 8'd0, 0, -1};
    rx_q1 = '{RX_SKIP, 1'b0, 8'd0, 0, -1};
  end

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  // Pulls rst_ring_n low for exactly `cycles` rising edges of clk_ring.
  task automatic ring_reset_pulse(input int cycles, input bit wait_end);
    ring_pulse_len = cycles;
    ring_pulse_req = 1'b1;
    if (wait_end) begin
      while (ring_pulse_busy()) @(ring_tick);
    end
  endtask

  // RING MASTER
  logic [7:0] tx_bytes [32];
  int         fid_next = 1;
  longint     byte4_core_cycle = 0;
  longint     frame_tick0 = 0;      // ring cycle of byte 0 of the last frame
  event       ring_byte3;
  logic [31:0] junk_state = 32'h1234_5678;

  function automatic logic [7:0] junk();
    junk_state = {junk_state[30:0], junk_state[31] ^ junk_state[21] ^ junk_state[1] ^ junk_state[0]};
    return junk_state[7:0] ^ junk_state[23:16];
  endfunction

  // Drives tx_bytes[0 .. len-1] and one idle cycle. With from_now the first
  // byte goes out in the current ring cycle (the caller has just seen a tick).
  task automatic srv_send(input int len, input bit from_now, output int fid);
    fid = fid_next;
    fid_next = (fid_next % 255) + 1;
    ans_got[fid] = '0;
    for (int i = 0; i < len; i++) begin
      if (i > 0 || !from_now) @(ring_tick);
      ring_in_valid = 1'b1;
      ring_in_data = tx_bytes[i];
      tx_fid = fid;
      if (i == 0) frame_tick0 = ring_cycle;
      if (i == 3) -> ring_byte3;
      if (i == 4) byte4_core_cycle = core_cycle;
    end
    @(ring_tick);
    ring_in_valid = 1'b0;
    ring_in_data = junk();
    tx_fid = 0;
  endtask

  // access tracking: the result of an access comes back in a later frame
  bit          pend_valid = 1'b0;
  logic [7:0]  pend_cmd;
  logic [7:0]  pend_addr;
  logic [3:0]  pend_allow;
  bit          pend_check;
  logic [15:0] pend_expect_a;
  logic [15:0] pend_expect_b;
  string       pend_what;

  logic [3:0]  issue_allow = ALLOW_DONE;
  bit          issue_check = 1'b0;
  logic [15:0] issue_expect_a = '0;
  logic [15:0] issue_expect_b = '0;
  string       issue_what = "";

  logic [1:0]  last_frame;
  logic [1:0]  last_result;
  logic [15:0] last_rdata;
  int          results_returned = 0;
  int          busy_answers = 0;
  int          refused_results = 0;
  int          error_results = 0;

  function automatic bit core_reset_recent();
    return (rst_core_n !== 1'b1) || (ring_cycle - core_low_seen_ring <= 8);
  endfunction

  function automatic string result_name(input logic [1:0] code);
    case (code)
      RESULT_DONE:    return "done";
      RESULT_REFUSED: return "refused";
      RESULT_ERROR:   return "error";
      default:        return "no result";
    endcase
  endfunction

  task automatic srv_track(input logic [7:0] cmd, input logic [7:0] addr, input logic [15:0] data,
                            input logic [7:0] status, input logic [15:0] rdata);
    logic [1:0] frame;
    logic [1:0] result;
    frame = status[1:0];
    result = status[3:2];
    last_frame = frame;
    if (status[7:4] != 4'd0) fail($sformatf("answer status %02h has bits 7:4 set", status));

    if (result != RESULT_NONE) begin
      if (!pend_valid) fail($sformatf("answer returns result %s with no access outstanding", result_name(result)));
      if (!pend_allow[result]) begin
        fail($sformatf("%s (address %02h) returned %s", pend_what, pend_addr, result_name(result)));
      end
      if (result == RESULT_DONE && pend_cmd[1:0] == CMD_READ[1:0] && pend_check &&
          rdata !== pend_expect_a && rdata !== pend_expect_b) begin
        fail($sformatf("%s (address %02h) read %04h, expected %04h", pend_what, pend_addr, rdata, pend_expect_a));
      end
      if (result == RESULT_REFUSED) refused_results++;
      if (result == RESULT_ERROR) error_results++;
      last_result = result;
      last_rdata = rdata;
      results_returned++;
      pend_valid = 1'b0;
    end

    case (frame)
      FRAME_ACCEPTED: begin
        if (cmd[1:0] == CMD_RESERVED[1:0]) fail("frame with the reserved command was accepted");
        if (cmd[1:0] == CMD_READ[1:0] || cmd[1:0] == CMD_WRITE[1:0]) begin
          if (pend_valid) fail($sformatf("access to %02h accepted while the result of %s is outstanding", addr, pend_what));
          pend_valid = 1'b1;
          pend_cmd = cmd;
          pend_addr = addr;
          pend_allow = issue_allow;
          pend_check = issue_check;
          pend_expect_a = issue_expect_a;
          pend_expect_b = issue_expect_b;
          pend_what = issue_what;
        end
      end
      FRAME_BUSY: busy_answers++;
      FRAME_IN_RESET: begin
        if (!core_reset_recent()) fail("frame answered 'core in reset' while the core is not in reset");
      end
      default: begin
        if (cmd[1:0] != CMD_RESERVED[1:0]) fail($sformatf("command %02h answered 'reserved command'", cmd));
      end
    endcase
  endtask

  task automatic srv_frame(input logic [7:0] hop, input logic [7:0] cmd, input logic [7:0] addr,
                            input logic [15:0] data, input int len,
                            output logic [7:0] status, output logic [15:0] rdata, output bit answered);
    int fid;
    tx_bytes[0] = hop;
    tx_bytes[1] = cmd;
    tx_bytes[2] = addr;
    tx_bytes[3] = data[7:0];
    tx_bytes[4] = data[15:8];
    for (int i = 5; i < 32; i++) tx_bytes[i] = junk();
    srv_send(len, 1'b0, fid);
    ring_wait(2);  // until the monitor has seen the last answer byte
    answered = (ans_got[fid] == 3'b111);
    status = ans_byte[fid][2];
    rdata = {ans_byte[fid][1], ans_byte[fid][0]};
    if (hop == 8'd0 && answered) srv_track(cmd, addr, data, status, rdata);
  endtask

  task automatic srv_nop();
    logic [7:0]  status;
    logic [15:0] rdata;
    bit          answered;
    srv_frame(8'd0, CMD_NOP, junk(), {junk(), junk()}, 6, status, rdata, answered);
    if (!answered) fail("nop frame got no answer");
  endtask

  // Sends the access until the node takes it or answers 'core in reset'. The
  // expectation for its result is in issue_*.
  task automatic srv_issue(input logic [7:0] cmd, input logic [7:0] addr, input logic [15:0] data,
                           output logic [1:0] frame);
    logic [7:0]  status;
    logic [15:0] rdata;
    bit          answered;
    for (int tries = 0; tries < 100; tries++) begin
      srv_frame(8'd0, cmd, addr, data, 6, status, rdata, answered);
      if (!answered) fail($sformatf("%s: frame got no answer", issue_what));
      frame = status[1:0];
      if (frame != FRAME_BUSY) return;
    end
    fail($sformatf("%s: node stayed busy", issue_what));
  endtask

  task automatic srv_fetch();
    for (int tries = 0; tries < 100 && pend_valid; tries++) srv_nop();
    if (pend_valid) fail($sformatf("%s: result never returned", pend_what));
  endtask

  // RING SERVER
  // One process owns ring_in, and the run tasks post operations to it, so
  // the frame tasks are elaborated once.
  typedef enum int {OP_SEND, OP_TRACK, OP_FRAME, OP_NOP, OP_ISSUE, OP_FETCH} ring_op_e;

  ring_op_e    op_code = OP_NOP;
  bit          op_busy = 1'b0;
  logic [7:0]  op_hop;
  logic [7:0]  op_cmd;
  logic [7:0]  op_addr;
  logic [15:0] op_data;
  int          op_len;
  bit          op_from_now;
  logic [7:0]  op_status;
  logic [15:0] op_rdata;
  bit          op_answered;
  logic [1:0]  op_frame;
  int          op_fid;

  initial begin : ring_server
    forever begin
      wait (op_busy);
      case (op_code)
        OP_SEND:  srv_send(op_len, op_from_now, op_fid);
        OP_TRACK: srv_track(op_cmd, op_addr, op_data, op_status, op_rdata);
        OP_FRAME: srv_frame(op_hop, op_cmd, op_addr, op_data, op_len, op_status, op_rdata, op_answered);
        OP_NOP:   srv_nop();
        OP_ISSUE: srv_issue(op_cmd, op_addr, op_data, op_frame);
        default:  srv_fetch();
      endcase
      op_busy = 1'b0;
    end
  end

  task automatic ring_call(input ring_op_e code);
    if (op_busy) fail("ring server used by two threads at once");
    op_code = code;
    op_busy = 1'b1;
    wait (!op_busy);
  endtask

  task automatic ring_send(input int len, input bit from_now, output int fid);
    op_len = len;
    op_from_now = from_now;
    ring_call(OP_SEND);
    fid = op_fid;
  endtask

  task automatic ring_track(input logic [7:0] cmd, input logic [7:0] addr, input logic [15:0] data,
                            input logic [7:0] status, input logic [15:0] rdata);
    op_cmd = cmd;
    op_addr = addr;
    op_data = data;
    op_status = status;
    op_rdata = rdata;
    ring_call(OP_TRACK);
  endtask

  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] cmd, input logic [7:0] addr,
                            input logic [15:0] data, input int len,
                            output logic [7:0] status, output logic [15:0] rdata, output bit answered);
    op_hop = hop;
    op_cmd = cmd;
    op_addr = addr;
    op_data = data;
    op_len = len;
    ring_call(OP_FRAME);
    status = op_status;
    rdata = op_rdata;
    answered = op_answered;
  endtask

  task automatic ring_nop();
    ring_call(OP_NOP);
  endtask

  task automatic ring_issue(input logic [7:0] cmd, input logic [7:0] addr, input logic [15:0] data,
                            input logic [3:0] allow, input bit check,
                            input logic [15:0] expect_a, input logic [15:0] expect_b,
                            input string what, output logic [1:0] frame);
    issue_allow = allow;
    issue_check = check;
    issue_expect_a = expect_a;
    issue_expect_b = expect_b;
    issue_what = what;
    op_cmd = cmd;
    op_addr = addr;
    op_data = data;
    ring_call(OP_ISSUE);
    frame = op_frame;
  endtask

  task automatic ring_fetch();
    ring_call(OP_FETCH);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data, input string what);
    logic [1:0] frame;
    ring_issue(CMD_WRITE, addr, data, ALLOW_DONE, 1'b0, '0, '0, what, frame);
    if (frame != FRAME_ACCEPTED) fail($sformatf("%s: frame status %0d", what, frame));
  endtask

  task automatic ring_write_sync(input logic [7:0] addr, input logic [15:0] data, input logic [3:0] allow,
                                 input string what);
    logic [1:0] frame;
    ring_issue(CMD_WRITE, addr, data, allow, 1'b0, '0, '0, what, frame);
    if (frame != FRAME_ACCEPTED) fail($sformatf("%s: frame status %0d", what, frame));
    ring_fetch();
  endtask

  task automatic ring_read_expect(input logic [7:0] addr, input logic [15:0] value, input string what);
    logic [1:0] frame;
    ring_issue(CMD_READ, addr, 16'h0000, ALLOW_DONE, 1'b1, value, value, what, frame);
    if (frame != FRAME_ACCEPTED) fail($sformatf("%s: frame status %0d", what, frame));
  endtask

  // a result lost to a ring reset is never returned
  task automatic ring_forget();
    pend_valid = 1'b0;
  endtask

  // REGISTER HELPERS
  function automatic logic [15:0] reg_mask(input logic [7:0] addr);
    if (addr == REG_INFO) return 16'hffff;
    if (addr == REG_CONTROL) return 16'h0001;
    if (addr == REG_EVENT_EN) return 16'((1 << TB_NUM_EVENTS) - 1);
    if (addr == REG_THRESHOLD) return 16'hffff;
    if (addr >= REG_G0 && addr <= REG_G0 + 4) return 16'h003f;
    if (addr >= REG_F0 && addr <= REG_F0 + 2) return 16'h003f;
    if (addr >= REG_H0 && addr <= REG_H0 + 6) return 16'h00ff;
    if (addr >= REG_E0 && addr < REG_E0 + TB_NUM_EVENTS) return 16'h7fff;
    if (addr >= REG_CNT0 && addr < REG_CNT0 + NUM_COUNTERS) return 16'hffff;
    return 16'h0000;
  endfunction

  function automatic logic [15:0] reg_reset_value(input logic [7:0] addr);
    if (addr == REG_INFO) return INFO_VALUE;
    if (addr == REG_EVENT_EN) return 16'((1 << TB_NUM_EVENTS) - 1);
    if (addr == REG_F0) return 16'd16;
    return 16'h0000;
  endfunction

  function automatic bit reg_is_shadow(input logic [7:0] addr);
    return addr == REG_CONTROL || addr == REG_EVENT_EN || addr == REG_THRESHOLD ||
           (addr >= REG_G0 && addr <= REG_G0 + 4) || (addr >= REG_F0 && addr <= REG_F0 + 2) ||
           (addr >= REG_H0 && addr <= REG_H0 + 6) || (addr >= REG_E0 && addr < REG_E0 + TB_NUM_EVENTS);
  endfunction

  logic [15:0] shadow_model [256];

  task automatic shadow_model_reset();
    for (int a = 0; a < 256; a++) shadow_model[a] = reg_is_shadow(8'(a)) ? reg_reset_value(8'(a)) : 16'h0000;
  endtask

  // Writes a set from the case table, then reads every shadow register back
  // unless the run is one of the power runs.
  task automatic program_set(input int set, input bit readback = 1'b1);
    logic [31:0] entry;
    if (set < 0 || set >= num_sets) fail($sformatf("set %0d is not in the case table", set));
    for (int i = 0; i < set_count(set); i++) begin
      entry = set_write(set, i);
      ring_write(entry[23:16], entry[15:0], $sformatf("set %0d write of %02h", set, entry[23:16]));
      if (reg_is_shadow(entry[23:16])) shadow_model[entry[23:16]] = entry[15:0] & reg_mask(entry[23:16]);
    end
    if (readback) check_shadow($sformatf("set %0d", set));
    else ring_fetch();
  endtask

  task automatic check_shadow(input string what);
    for (int a = 0; a < 64; a++) begin
      if (reg_is_shadow(8'(a))) begin
        ring_read_expect(8'(a), shadow_model[a], $sformatf("%s, read back of %02h", what, a));
      end
    end
    ring_fetch();
  endtask

  task automatic apply_request(input bit expect_waiting);
    ring_write_sync(REG_APPLY, 16'h0000, ALLOW_DONE, "apply");
    if (expect_waiting) begin
      ring_read_expect(REG_APPLY, {14'd0, APPLY_WAITING}, "APPLY state after a request without traffic");
      ring_fetch();
    end
  endtask

  task automatic check_apply_state(input logic [1:0] state, input string what);
    ring_read_expect(REG_APPLY, {14'd0, state}, what);
    ring_fetch();
  endtask

  task automatic check_counters(input int base, input string what);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      ring_read_expect(REG_CNT0 + 8'(i), table_mem[base + i][15:0],
                       $sformatf("%s, counter %02h", what, REG_CNT0 + 8'(i)));
    end
    ring_fetch();
  endtask

  task automatic check_counters_zero(input string what);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      ring_read_expect(REG_CNT0 + 8'(i), 16'h0000, $sformatf("%s, counter %02h", what, REG_CNT0 + 8'(i)));
    end
    ring_fetch();
  endtask

  // Waits until the bench-side core cycle counter reaches a value.
  task automatic core_wait_until(input longint cycle);
    while (core_cycle < cycle) @(core_tick);
  endtask

  function automatic int ring_to_core_cycles(input real ring_cycles);
    return int'(ring_cycles * ring_period / core_period);
  endfunction

  // RESET SWEEPS
  // Each step sends a read or write while a reset falls `delay` cycles after
  // an anchor edge (clk_core cycles for a core or joint reset, clk_ring cycles
  // for a ring reset). The expected outcome follows from the pin levels that
  // the bench saw at the ring edges that take the frame. Every boundary keeps
  // a band of one ring edge or two clk_core cycles in which either outcome
  // passes, so the bench does not depend on exact synchronizer depths.
  typedef enum int {HIT_CORE, HIT_RING, HIT_BOTH} hit_e;

  localparam int CORE_RESET_MIN = 32;  // clk_core cycles
  localparam int RING_RESET_MIN = 8;   // clk_ring cycles

  string sweep_trace;
  int    sweep_counts [string];
  bit    sweep_phase_seen [10];
  int    sweep_traffic;  // steps whose reset met det_ traffic in flight
  int    sweep_replays = 0;

  function automatic string hit_name(input hit_e hit);
    case (hit)
      HIT_CORE: return "core";
      HIT_RING: return "ring";
      default:  return "joint";
    endcase
  endfunction

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // shadow registers with more than one bit, so that three values differ
  function automatic logic [7:0] random_sweep_address();
    logic [7:0] addr;
    do addr = 8'(rand_below(64)); while (!reg_is_shadow(addr) || addr == REG_CONTROL);
    return addr;
  endfunction

  function automatic logic [15:0] random_value(input logic [7:0] addr, input logic [15:0] avoid_a,
                                               input logic [15:0] avoid_b);
    logic [15:0] value;
    do value = 16'(rand_next()) & reg_mask(addr); while (value == avoid_a || value == avoid_b);
    return value;
  endfunction

  task automatic random_load();
    for (int a = 0; a < 64; a++) begin
      if (reg_is_shadow(8'(a))) begin
        shadow_model[a] = 16'(rand_next()) & reg_mask(8'(a));
        ring_write(8'(a), shadow_model[a], $sformatf("random load of %02h", a));
      end
    end
    check_shadow("random load");
  endtask

  task automatic sweep_step(input hit_e hit, input bit write, input int delay);
    logic [7:0]  addr;
    logic [15:0] reset_value;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] after_a;
    logic [15:0] after_b;
    logic [15:0] data_a;
    logic [15:0] data_b;
    logic [7:0]  status;
    logic [15:0] rdata;
    logic [1:0]  frame;
    logic [3:0]  allow;
    bit          answered;
    bit          accepted;
    bit          low_any;
    bit          low_all;
    bit          done_may;
    bit          done_must;
    bit          fresh_may;
    bit          fresh_must;
    bit          raise_may;
    bit          raise_must;
    realtime     request_time;
    longint      c0;
    string       what;
    string       letter;

    addr = random_sweep_address();
    reset_value = reg_reset_value(addr);
    old_value = random_value(addr, reset_value, reset_value);
    new_value = random_value(addr, reset_value, old_value);
    what = $sformatf("%s of %02h, %s reset %0d %s cycles after the anchor", access_name(write), addr,
                     hit_name(hit), delay, (hit == HIT_RING) ? "clk_ring" : "clk_core");

    // start state
    if (hit != HIT_RING) noise_on = 1'b1;
    if (hit == HIT_RING && !play_on && !chk_on && !seg_req) begin
      if (seg_aborted) fail($sformatf("segment %0d was cut", seg_id));
      seg_launch(0);
      sweep_replays++;
    end
    ring_write(addr, old_value, {what, ", set-up write"});
    ring_wait(2);

    // A ring reset acts at clk_ring edges only, so its steps are whole
    // clk_ring cycles. Each step waits for its own clk_core phase instead,
    // which the 0.3% drift reaches within 34 clk_ring cycles.
    if (hit == HIT_RING) begin
      do @(ring_tick); while (edge_phase[(ring_cycle - 1) % EDGE_LOG] != (delay * 7 + (write ? 5 : 0)) % 10);
    end else begin
      @(ring_tick);
    end
    fork
      begin
        ring_wait((hit == HIT_RING) ? 5 : 1);
        issue_allow = ALLOW_DONE | ALLOW_ERROR;
        issue_check = 1'b0;
        issue_what = what;
        ring_frame(8'd0, write ? CMD_WRITE : CMD_READ, addr, new_value, 6, status, rdata, answered);
      end
      begin
        ring_pulse_len = RING_RESET_MIN;
        if (hit == HIT_RING) ring_wait(delay);
        else core_wait(delay);
        sweep_traffic += int'(play_on || chk_on || noise_on);
        if (hit == HIT_RING) begin
          ring_reset_pulse(RING_RESET_MIN, 1'b0);
        end else begin
          core_pulse_ring = (hit == HIT_BOTH);
          core_reset_pulse(CORE_RESET_MIN, -1, 1'b0);
        end
      end
    join
    while (core_pulse_busy() || ring_pulse_busy()) @(ring_tick);
    ring_wait((hit == HIT_CORE) ? 3 : 8);

    // where the pins were seen
    c0 = frame_tick0;
    request_time = edge_time[(c0 + 5) % EDGE_LOG];
    low_any = 1'b0;
    low_all = 1'b1;
    for (int i = 1; i <= 3; i++) begin
      low_any |= edge_core_low[(c0 + i) % EDGE_LOG];
      low_all &= edge_core_low[(c0 + i) % EDGE_LOG];
    end
    if (hit == HIT_RING) begin
      low_any = 1'b0;
      low_all = 1'b0;
    end
    done_may   = (hit == HIT_RING) || request_time < core_fall_time + 2.0 * core_period;
    done_must  = (hit == HIT_RING) || request_time < core_fall_time - 2.0 * core_period;
    fresh_may  = (hit != HIT_RING) && request_time > core_rise_time - 1.0 * core_period;
    fresh_must = (hit != HIT_RING) && request_time > core_rise_time + 4.0 * core_period;
    raise_may  = ((hit == HIT_CORE) || ring_reset_fall >= c0 + 1) && !low_all;
    raise_must = ((hit == HIT_CORE) || ring_reset_fall >= c0 + 3) && !low_any;
    sweep_phase_seen[edge_phase[(c0 + 5) % EDGE_LOG]] = 1'b1;

    // frame status
    frame = status[1:0];
    accepted = answered && frame == FRAME_ACCEPTED;
    if (hit == HIT_CORE && !answered) fail({what, ": frame got no answer"});
    if (answered) begin
      if (frame == FRAME_IN_RESET && !low_any) fail({what, ": answered 'core in reset' with the pin high"});
      if (frame == FRAME_ACCEPTED && low_all) fail({what, ": accepted while the ring side saw the core reset"});
      if (frame != FRAME_ACCEPTED && frame != FRAME_IN_RESET) fail($sformatf("%s: answered %02h", what, status));
    end
    if (answered && !accepted) letter = "R";
    else if (!answered) letter = "C";
    else if (hit != HIT_CORE) letter = "A";

    // result of the access
    if (hit == HIT_CORE && accepted) begin
      allow = '0;
      if (done_may || fresh_may) allow |= ALLOW_DONE;
      if (!done_must && !fresh_must) allow |= ALLOW_ERROR;
      data_a = done_may ? old_value : reset_value;
      data_b = fresh_may ? reset_value : old_value;
      if (!pend_valid || pend_what != what) fail({what, ": accepted access not tracked"});
      pend_allow = allow;
      pend_check = !write;
      pend_expect_a = data_a;
      pend_expect_b = data_b;
    end
    if (hit != HIT_CORE) ring_forget();

    // register afterwards
    if (hit == HIT_RING) begin
      after_a = old_value;
      after_b = old_value;
      if (write && raise_may && (accepted || !answered)) after_b = new_value;
      if (write && raise_must && accepted) after_a = new_value;
    end else begin
      after_a = reset_value;
      after_b = reset_value;
      if (write && raise_may && fresh_may && (accepted || !answered)) after_b = new_value;
      if (write && raise_must && fresh_must && accepted) after_a = new_value;
    end
    ring_issue(CMD_READ, addr, 16'h0000, ALLOW_DONE, 1'b1, after_a, after_b, {what, ", read back"}, frame);
    if (frame != FRAME_ACCEPTED) fail($sformatf("%s, read back: frame status %0d", what, frame));

    if (hit == HIT_CORE && accepted) begin
      if (last_result == RESULT_ERROR) letter = "E";
      else if (done_may) letter = "D";
      else letter = "F";
    end
    sweep_trace = {sweep_trace, letter};

    // model of the shadow set
    if (hit != HIT_RING) shadow_model_reset();
    if (after_a != after_b) begin
      ring_fetch();
      shadow_model[addr] = last_rdata;
      if (last_rdata == new_value) letter = {letter, " written"};
    end else begin
      shadow_model[addr] = after_a;
      if (write && after_a == new_value) letter = {letter, " written"};
    end
    if (sweep_counts.exists(letter)) sweep_counts[letter]++;
    else sweep_counts[letter] = 1;
  endtask

  // Steps the reset through delays first to last, and checks that the
  // outcomes of a core reset keep their order as the reset moves later.
  task automatic reset_sweep(input hit_e hit, input bit write, input int first, input int last);
    string order;
    string summary;
    int    rank;
    int    previous;
    int    phases;

    sweep_trace = "";
    sweep_traffic = 0;
    sweep_counts.delete();
    foreach (sweep_phase_seen[i]) sweep_phase_seen[i] = 1'b0;
    for (int delay = first; delay <= last; delay++) sweep_step(hit, write, delay);
    ring_fetch();

    // done after the reset, core in reset, error, done before the reset
    order = "FRED";
    previous = 0;
    if (hit == HIT_CORE) begin
      for (int i = 0; i < sweep_trace.len(); i++) begin
        rank = -1;
        for (int j = 0; j < 4; j++) if (sweep_trace[i] == order[j]) rank = j;
        if (rank < previous) begin
          fail($sformatf("%s reset sweep of %ss: outcome '%s' at delay %0d after '%s' (trace %s)",
                         hit_name(hit), access_name(write), sweep_trace.substr(i, i), first + i,
                         sweep_trace.substr(i - 1, i - 1), sweep_trace));
        end
        previous = rank;
      end
    end

    summary = "";
    foreach (sweep_counts[key]) summary = {summary, $sformatf(" %s %0d,", key, sweep_counts[key])};
    phases = 0;
    foreach (sweep_phase_seen[i]) phases += int'(sweep_phase_seen[i]);
    $display("%s: %s reset, %ss, delays %0d to %0d:%s traffic in flight %0d, clk_core phases %0d of 10",
             test_name, hit_name(hit), access_name(write), first, last, summary, sweep_traffic, phases);
    $display("  %s", sweep_trace);
  endtask

  // RUNS
  task automatic run_generic(input bit figures, input bit readback);
    int active;
    int set;
    active = -1;
    for (int g = 0; g < num_segments; g++) begin
      set = seg_word(g, SEG_SET);
      if (set >= 0 && set != active) begin
        program_set(set, readback);
        apply_request(1'b1);
        active = set;
      end
      if (figures && g == 0) fig_on = 1'b1;
      seg_play(g);
      fig_on = 1'b0;
      if (set >= 0) check_apply_state(APPLY_IDLE, $sformatf("APPLY state after segment %0d", g));
    end
    check_counters(TAB_COUNTERS, "counters after the run");
  endtask

  task automatic run_workload();
    real bits_per_cycle;
    run_generic(1'b1, 1'b0);
    if (fig_codewords == 0) fail("workload produced no codeword");
    bits_per_cycle = 4.0 * real'(fig_beats) / real'(fig_last_valid - fig_first_start + 1);
    $display("FIGURE bits_per_cycle %0.3f", bits_per_cycle);
    $display("FIGURE latency_cycles %0d", fig_latency_max);
    if (fig_latency_min != fig_latency_max) begin
      fail($sformatf("latency varies from %0d to %0d cycles", fig_latency_min, fig_latency_max));
    end
    if (fig_latency_max > 88) fail($sformatf("latency %0d cycles exceeds 88", fig_latency_max));
    if (bits_per_cycle != 4.0) fail($sformatf("throughput %0.3f bits per cycle, expected 4", bits_per_cycle));
  endtask

  task automatic run_idle();
    program_set(0, 1'b0);
    apply_request(1'b1);
    for (int i = 0; i < 4; i++) begin
      core_wait(2500);
      ring_read_expect(REG_INFO, INFO_VALUE, "INFO while idle");
      ring_fetch();
      check_counters_zero("counters while idle");
      check_apply_state(APPLY_WAITING, "APPLY state while idle");
    end
    core_wait(2500);
  endtask

  task automatic run_framing();
    run_generic(1'b0, 1'b1);
    // a write clears one counter and leaves the others
    ring_write_sync(REG_CNT0 + 3, 16'h1234, ALLOW_DONE, "clear of CNT_SHORT");
    ring_read_expect(REG_CNT0 + 3, 16'h0000, "CNT_SHORT after its clear");
    ring_read_expect(REG_CNT0 + 4, table_mem[TAB_COUNTERS + 4][15:0], "CNT_DROPPED after the clear of CNT_SHORT");
    ring_fetch();

    // then CNT_DROPPED, with beats dropped during the run
    if (table_mem[TAB_COUNTERS + 4] == 0) fail("framing run drops no beat");
    ring_write_sync(REG_CNT0 + 4, 16'h0000, ALLOW_DONE, "clear of CNT_DROPPED");
    ring_read_expect(REG_CNT0 + 4, 16'h0000, "CNT_DROPPED after its clear");
    ring_read_expect(REG_CNT0, table_mem[TAB_COUNTERS][15:0], "CNT_CODEWORDS after the clear of CNT_DROPPED");
    ring_fetch();

    // and the decision counters
    for (int i = 0; i < 3; i++) begin
      ring_write_sync(REG_CNT0 + 8'(i), 16'hffff, ALLOW_DONE, $sformatf("clear of counter %02h", REG_CNT0 + 8'(i)));
    end
    check_counters_zero("counters after every clear");
  endtask

  // apply in mid-traffic with a rewrite, apply without traffic, refusals while busy
  task automatic run_apply();
    int          target;
    int          lead;
    int          lmax;
    int          switch_cw;
    longint      apply_byte4;
    logic [1:0]  frame;
    logic [31:0] entry;
    int          refusals;

    // set 0 active, set 1 in the shadow
    program_set(0);
    apply_request(1'b1);
    seg_play(0);
    check_apply_state(APPLY_IDLE, "APPLY state after the first set took effect");
    program_set(1);

    // apply during segment 1 and rewrite the shadow with set 2 straight away
    target = codeword_start(1, seg_word(1, SEG_PARAM));
    if (target < 0) fail("apply target codeword not in segment 1");
    lead = ring_to_core_cycles(4.5);
    lmax = ring_to_core_cycles(2.0) + 10;
    seg_launch(1);
    core_wait_until(seg_start_cycle + longint'(target - lead));
    ring_issue(CMD_WRITE, REG_APPLY, 16'h0000, ALLOW_DONE, 1'b0, '0, '0, "apply in mid-traffic", frame);
    if (frame != FRAME_ACCEPTED) fail("apply in mid-traffic not accepted");
    apply_byte4 = byte4_core_cycle;

    // The rewrite goes out with the first codeword start after the request has
    // surely arrived; earlier it could still find the request waiting and cancel it.
    for (int n = 0; n < 64; n++) begin
      int start = codeword_start(1, n);
      if (start >= 0 && seg_start_cycle + start > apply_byte4 + lmax) begin
        core_wait_until(seg_start_cycle + start);
        break;
      end
    end
    refusals = 0;
    for (int i = 0; i < set_count(2); i++) begin
      entry = set_write(2, i);
      for (int tries = 0; ; tries++) begin
        if (tries > 50) fail("rewrite never accepted");
        ring_write_sync(entry[23:16], entry[15:0], ALLOW_DONE | ALLOW_REFUSED,
                        $sformatf("rewrite of %02h", entry[23:16]));
        if (last_result == RESULT_DONE) break;
        refusals++;
      end
      if (reg_is_shadow(entry[23:16])) shadow_model[entry[23:16]] = entry[15:0] & reg_mask(entry[23:16]);
    end
    seg_wait();
    if (seg_aborted) fail("segment 1 was cut");
    switch_cw = seg_word(1, SEG_FIRST_SWITCH) + chk_winner;
    $display("apply: byte 4 of the request in core cycle %0d, set switched at codeword %0d (start in cycle %0d), %0d rewrites refused",
             apply_byte4, switch_cw, start_log[switch_cw], refusals);
    if (switch_cw < 1 || switch_cw >= start_count) fail("switch codeword out of range");
    if (start_log[switch_cw] <= apply_byte4) begin
      fail($sformatf("set switched at codeword %0d, which started in cycle %0d, before the request (cycle %0d)",
                     switch_cw, start_log[switch_cw], apply_byte4));
    end
    if (start_log[switch_cw - 1] > apply_byte4 + lmax) begin
      fail($sformatf("set switched only at codeword %0d, though codeword %0d started in cycle %0d, after the request had arrived (cycle %0d at the latest)",
                     switch_cw, switch_cw - 1, start_log[switch_cw - 1], apply_byte4 + lmax));
    end
    check_shadow("shadow after the rewrite");
    check_apply_state(APPLY_IDLE, "APPLY state after the apply in mid-traffic");

    // a request without traffic, cancelled by a shadow write
    apply_request(1'b1);
    for (int i = 0; i < set_count(3); i++) begin
      entry = set_write(3, i);
      ring_write_sync(entry[23:16], entry[15:0], ALLOW_DONE, "shadow write while an apply waits");
      shadow_model[entry[23:16]] = entry[15:0] & reg_mask(entry[23:16]);
    end
    check_apply_state(APPLY_IDLE, "APPLY state after a shadow write cancelled the request");
    seg_play(2);
    check_apply_state(APPLY_IDLE, "APPLY state after traffic following a cancelled request");

    // a shadow write that meets the busy state is refused
    program_set(4);
    apply_request(1'b1);
    entry = set_write(5, 0);
    fork
      ring_issue(CMD_WRITE, entry[23:16], entry[15:0], ALLOW_REFUSED, 1'b0, '0, '0,
                 "shadow write while the apply is busy", frame);
      begin
        @(ring_byte3);
        seg_launch(3);
      end
    join
    if (frame != FRAME_ACCEPTED) fail("shadow write while busy: frame not accepted");
    ring_fetch();
    seg_wait();
    if (seg_aborted) fail("segment 3 was cut");
    check_shadow("shadow after a refused write");
    check_apply_state(APPLY_IDLE, "APPLY state after segment 3");

    // an apply that meets the busy state is refused
    program_set(6);
    apply_request(1'b1);
    fork
      ring_issue(CMD_WRITE, REG_APPLY, 16'h0000, ALLOW_REFUSED, 1'b0, '0, '0, "apply while busy", frame);
      begin
        @(ring_byte3);
        seg_launch(4);
      end
    join
    if (frame != FRAME_ACCEPTED) fail("apply while busy: frame not accepted");
    ring_fetch();
    seg_wait();
    if (seg_aborted) fail("segment 4 was cut");
    check_apply_state(APPLY_IDLE, "APPLY state after a refused apply");
  endtask

  // frames as the node sees them, forwarding checked by the monitor throughout
  task automatic run_ring();
    logic [7:0]  status;
    logic [15:0] rdata;
    logic [15:0] value;
    bit          answered;
    logic [1:0]  frame;
    int          fid;

    // identity and reset values
    ring_read_expect(REG_INFO, INFO_VALUE, "INFO");
    for (int a = 1; a < 256; a++) begin
      if (a == REG_APPLY) continue;
      ring_read_expect(8'(a), reg_reset_value(8'(a)) & reg_mask(8'(a)), $sformatf("reset value of %02h", a));
    end
    ring_read_expect(REG_APPLY, {14'd0, APPLY_IDLE}, "APPLY after reset");
    ring_fetch();

    // result returned once, then 'no result'
    ring_nop();
    if (last_frame != FRAME_ACCEPTED) fail("nop with nothing outstanding not answered 'accepted'");

    // every writable bit, and the unused bits reading 0
    for (int a = 0; a < 64; a++) begin
      if (a == REG_INFO || a == REG_APPLY || (a >= REG_CNT0 && a < REG_CNT0 + NUM_COUNTERS)) continue;
      ring_write(8'(a), 16'hffff, $sformatf("write of ffff to %02h", a));
    end
    ring_fetch();
    for (int a = 0; a < 64; a++) begin
      if (a == REG_APPLY) continue;
      if (a == REG_INFO) value = INFO_VALUE;
      else if (a >= REG_CNT0 && a < REG_CNT0 + NUM_COUNTERS) value = 16'h0000;
      else value = reg_mask(8'(a));
      ring_read_expect(8'(a), value, $sformatf("read back of %02h after writing ffff", a));
    end
    for (int a = 0; a < 64; a++) begin
      if (reg_is_shadow(8'(a))) ring_write(8'(a), 16'h5a5a ^ 16'(a * 16'h0111), $sformatf("pattern write to %02h", a));
    end
    ring_fetch();
    for (int a = 0; a < 64; a++) begin
      if (reg_is_shadow(8'(a))) begin
        ring_read_expect(8'(a), (16'h5a5a ^ 16'(a * 16'h0111)) & reg_mask(8'(a)), $sformatf("pattern read of %02h", a));
      end
    end
    ring_fetch();
    ring_nop();
    if (last_frame != FRAME_ACCEPTED) fail("nop after a returned result not accepted");

    // busy while crossing: a slow clk_core stretches the crossing past the next frame
    core_period = (core_period_run * 10.0 > 100.0) ? core_period_run * 10.0 : 100.0;
    ring_wait(4);
    value = (16'h5a5a ^ 16'((REG_G0 + 1) * 16'h0111)) & 16'h003f;
    ring_issue(CMD_READ, REG_G0 + 1, 16'h0000, ALLOW_DONE, 1'b1, value, value, "read during a slow crossing", frame);
    if (frame != FRAME_ACCEPTED) fail("read before the slow crossing not accepted");
    ring_frame(8'd0, CMD_READ, REG_H0 + 2, 16'h0000, 6, status, rdata, answered);
    if (!answered || status[1:0] != FRAME_BUSY) fail($sformatf("frame during a crossing answered %02h, expected busy", status));
    if (status[3:2] != RESULT_NONE) fail("busy answer carried a result");
    ring_frame(8'd0, CMD_NOP, 8'd0, 16'h0000, 6, status, rdata, answered);
    if (!answered || status[1:0] != FRAME_BUSY) fail($sformatf("nop during a crossing answered %02h, expected busy", status));
    core_period = core_period_run;
    ring_wait(4);
    ring_fetch();

    // frame for the next node: forwarded with hop 0 and its bytes untouched, no access
    ring_frame(8'd1, CMD_WRITE, REG_H0 + 3, 16'h0011, 8, status, rdata, answered);
    if (answered) fail("frame for the next node was answered");
    ring_frame(8'd255, CMD_WRITE, REG_H0 + 3, 16'h0022, 6, status, rdata, answered);
    ring_frame(8'd2, CMD_READ, REG_H0 + 3, 16'h0033, 7, status, rdata, answered);
    ring_read_expect(REG_H0 + 3, (16'h5a5a ^ 16'((REG_H0 + 3) * 16'h0111)) & 16'h00ff,
                     "H3 after frames for other nodes");
    ring_fetch();

    // two frames with one idle cycle between, the second for the next node
    tx_bytes[0] = 8'd0;
    tx_bytes[1] = CMD_READ;
    tx_bytes[2] = REG_INFO;
    for (int i = 3; i < 32; i++) tx_bytes[i] = junk();
    issue_allow = ALLOW_DONE;
    issue_check = 1'b1;
    issue_expect_a = INFO_VALUE;
    issue_expect_b = INFO_VALUE;
    issue_what = "read of INFO followed by a frame for the next node";
    ring_send(6, 1'b0, fid);
    for (int i = 0; i < 32; i++) tx_bytes[i] = junk();
    tx_bytes[0] = 8'd1;
    begin
      int fid2;
      ring_send(9, 1'b0, fid2);
      ring_wait(2);
      if (ans_got[fid] != 3'b111) fail("addressed frame followed by another lost its answer");
      if (ans_got[fid2] != 3'b000) fail("answer bytes written into the frame for the next node");
    end
    ring_track(CMD_READ, REG_INFO, 16'h0000, ans_byte[fid][2], {ans_byte[fid][1], ans_byte[fid][0]});
    ring_fetch();
    // and the other way round, with a longer addressed frame
    for (int i = 0; i < 32; i++) tx_bytes[i] = junk();
    tx_bytes[0] = 8'd1;
    begin
      int fid2;
      ring_send(6, 1'b0, fid2);
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = CMD_NOP;
      ring_send(12, 1'b0, fid);
      ring_wait(2);
      if (ans_got[fid2] != 3'b000) fail("frame for the next node was answered");
      if (ans_got[fid] != 3'b111) fail("long addressed frame got no answer");
    end
    ring_track(CMD_NOP, 8'd0, 16'h0000, ans_byte[fid][2], {ans_byte[fid][1], ans_byte[fid][0]});

    // frames cut before byte 4 start nothing
    for (int len = 1; len <= 4; len++) begin
      ring_frame(8'd0, CMD_WRITE, REG_H0 + 4, 16'h0000, len, status, rdata, answered);
      ring_wait(2);
    end
    ring_read_expect(REG_H0 + 4, (16'h5a5a ^ 16'((REG_H0 + 4) * 16'h0111)) & 16'h00ff, "H4 after cut frames");
    ring_fetch();

    // reserved command
    ring_frame(8'd0, CMD_RESERVED, REG_H0 + 4, 16'h0000, 6, status, rdata, answered);
    if (!answered || status[1:0] != FRAME_RESERVED) fail($sformatf("reserved command answered %02h", status));
    ring_read_expect(REG_H0 + 4, (16'h5a5a ^ 16'((REG_H0 + 4) * 16'h0111)) & 16'h00ff,
                     "H4 after a reserved command");
    ring_fetch();

    // writes to a counter clear it, writes to INFO and unused addresses change nothing
    ring_write_sync(REG_INFO, 16'h0000, ALLOW_DONE | ALLOW_REFUSED, "write to INFO");
    ring_write_sync(8'h05, 16'hffff, ALLOW_DONE, "write to an unused address");
    ring_write_sync(REG_E0 + 8, 16'hffff, ALLOW_DONE, "write to an energy register that does not exist");
    ring_read_expect(REG_INFO, INFO_VALUE, "INFO after a write");
    ring_read_expect(8'h05, 16'h0000, "unused address after a write");
    ring_read_expect(REG_E0 + 8, 16'h0000, "E8 after a write");
    ring_fetch();
  endtask

  task automatic run_reset_core();
    logic [1:0]  frame;
    logic [7:0]  status;
    logic [15:0] rdata;
    logic [15:0] marker;
    bit          answered;
    int          reset_at;
    int          lead;

    program_set(0);
    apply_request(1'b1);
    marker = shadow_model[REG_H0 + 3];
    lead = ring_to_core_cycles(5.0);

    // mid-traffic, two core cycles after byte 4 of a read
    reset_at = seg_word(0, SEG_PARAM);
    seg_launch(0);
    core_wait_until(seg_start_cycle + longint'(reset_at - lead));
    fork
      ring_issue(CMD_READ, REG_H0 + 3, 16'h0000, ALLOW_DONE | ALLOW_ERROR, 1'b1, marker, marker,
                 "read crossing a core reset in mid-traffic", frame);
      begin
        @(ring_byte3);
        core_wait(ring_to_core_cycles(1.0) + 2);
        core_reset_pulse(300, 1, 1'b0);
      end
    join
    if (frame != FRAME_ACCEPTED) fail("read before the core reset not accepted");
    ring_wait(8);
    ring_frame(8'd0, CMD_NOP, 8'd0, 16'h0000, 6, status, rdata, answered);
    if (!answered) fail("nop during a core reset got no answer");

    // segment 1 starts in the release cycle; a frame goes out in the first ring cycle after it
    while (core_pulse_left > 0 || core_pulse_req) @(core_tick);
    ring_issue(CMD_READ, REG_INFO, 16'h0000, ALLOW_DONE | ALLOW_ERROR, 1'b1, INFO_VALUE, INFO_VALUE,
               "read right after a core reset", frame);
    if (frame == FRAME_ACCEPTED) ring_fetch();
    seg_wait();
    if (seg_aborted) fail("segment 1 was cut");
    ring_read_expect(REG_INFO, INFO_VALUE, "INFO after a core reset");
    ring_fetch();
    check_counters(TAB_SEG_BASE + TAB_SEG_STRIDE * 1 + SEG_COUNTERS, "counters after traffic behind a core reset");
    shadow_model_reset();
    check_shadow("shadow after a core reset");
    check_apply_state(APPLY_IDLE, "APPLY after a core reset");

    // core reset at every clk_core cycle of a read's and a write's crossing
    random_load();
    reset_sweep(HIT_CORE, 1'b0, 0, 127);
    reset_sweep(HIT_CORE, 1'b1, 0, 127);
    check_shadow("shadow after the core reset sweeps");
    check_counters_zero("counters after the core reset sweeps");
    check_apply_state(APPLY_IDLE, "APPLY after the core reset sweeps");

    // beats taken at edges 1 to 4 after the release are ignored
    for (int g = 1; g < num_segments; g++) begin
      if (!seg_word(g, SEG_FLAGS)[SEG_FLAG_AFTER_RESET]) fail($sformatf("segment %0d not made for a release", g));
    end
    for (int g = 2; g < num_segments; g++) begin
      core_reset_pulse(32 + g, g, 1'b1);
      seg_wait();
      if (seg_aborted) fail($sformatf("segment %0d was cut", g));
    end

    // an access while the ring side sees the core reset
    core_reset_pulse(300, -1, 1'b0);
    ring_wait(8);
    ring_frame(8'd0, CMD_READ, REG_INFO, 16'h0000, 6, status, rdata, answered);
    if (!answered || status[1:0] != FRAME_IN_RESET) begin
      fail($sformatf("read during a core reset answered %02h, expected 'core in reset'", status));
    end
    while (core_pulse_left > 0 || core_pulse_req) @(ring_tick);
    ring_wait(4);
    check_counters_zero("counters after a core reset");
    ring_read_expect(REG_INFO, INFO_VALUE, "INFO at the end");
    ring_fetch();
  endtask

  task automatic run_reset_ring();
    logic [7:0]  status;
    logic [15:0] rdata;
    logic [15:0] marker;
    bit          answered;
    int          fid;

    program_set(0);
    apply_request(1'b1);
    seg_launch(0);
    marker = shadow_model[REG_H0 + 6];
    ring_read_expect(REG_INFO, INFO_VALUE, "INFO during traffic");
    ring_fetch();

    // reset falls two cycles before a frame and rises in its middle
    ring_reset_pulse(8, 1'b0);
    ring_wait(2);
    ring_frame(8'd0, CMD_WRITE, REG_H0 + 6, ~marker, 12, status, rdata, answered);
    if (answered) fail("frame cut by a ring reset was answered");
    while (ring_pulse_busy()) @(ring_tick);
    ring_forget();
    ring_wait(10);
    ring_read_expect(REG_H0 + 6, marker, "H6 after a frame cut by a ring reset");
    ring_fetch();

    // a frame in the first cycle after the release is ignored whole
    ring_reset_pulse(8, 1'b0);
    do @(ring_tick); while (!ring_released_now);
    for (int i = 0; i < 10; i++) tx_bytes[i] = junk();
    tx_bytes[0] = 8'd0;
    tx_bytes[1] = CMD_WRITE;
    tx_bytes[2] = REG_H0 + 6;
    ring_send(10, 1'b1, fid);
    ring_wait(2);
    if (ans_got[fid] != 3'b000) fail("frame starting with the ring reset release was answered");
    ring_wait(2);
    ring_forget();
    ring_read_expect(REG_H0 + 6, marker, "H6 after a frame at the ring reset release");
    ring_fetch();

    // ring reset at every clk_ring cycle of a read's and a write's crossing
    check_apply_state(APPLY_IDLE, "APPLY before the ring reset sweeps");
    random_load();
    reset_sweep(HIT_RING, 1'b0, 0, 13);
    reset_sweep(HIT_RING, 1'b1, 0, 13);
    check_shadow("shadow after the ring reset sweeps");

    // segment 0 plays once more whenever a ring reset step finds it ended
    seg_wait();
    if (seg_aborted) fail("segment 0 was cut");
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      ring_read_expect(REG_CNT0 + 8'(i), 16'(table_mem[TAB_COUNTERS + i] * (sweep_replays + 1)),
                       $sformatf("counter %02h after %0d plays of segment 0", REG_CNT0 + 8'(i), sweep_replays + 1));
    end
    ring_fetch();
  endtask

  task automatic run_reset_both();
    program_set(0);
    apply_request(1'b1);
    seg_play(0);
    check_counters(TAB_SEG_BASE + SEG_COUNTERS, "counters before the resets");

    // both resets fall together at every clk_core cycle of a crossing
    random_load();
    reset_sweep(HIT_BOTH, 1'b0, 0, 127);
    reset_sweep(HIT_BOTH, 1'b1, 0, 127);
    check_shadow("shadow after the joint reset sweeps");
    check_counters_zero("counters after the joint reset sweeps");
    check_apply_state(APPLY_IDLE, "APPLY after the joint reset sweeps");

    // the active copies are back at their reset values
    ring_pulse_len = RING_RESET_MIN;
    core_pulse_ring = 1'b1;
    core_reset_pulse(CORE_RESET_MIN, -1, 1'b0);
    while (core_pulse_busy() || ring_pulse_busy()) @(ring_tick);
    ring_wait(10);
    check_counters_zero("counters after both resets");
    seg_play(1);
    check_counters(TAB_SEG_BASE + TAB_SEG_STRIDE * 1 + SEG_COUNTERS, "counters after traffic behind both resets");
  endtask

  // MAIN
  initial begin
    int run_index;
    string names [12];
    names = '{"workload", "idle", "inner", "framing", "edges", "extremes",
              "apply", "ring", "reset_core", "reset_ring", "reset_both", "random"};

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $error("no test selected");
      $finish;
    end
    run_index = 0;
    for (int i = 0; i < 12; i++) begin
      if (names[i] == test_name) run_index = i + 1;
    end
    if (run_index == 0) fail("unknown test name");
    if (core_period <= 0.0) fail("+period_ns=<real> missing or not positive");
    core_period_run = core_period;

    // Reset runs start clk_ring at a random phase. The start is 0.3 ns plus a
    // multiple of 10 ps, which keeps every rising clk_ring edge 5 ps off the
    // 10 ps grid of the clk_core edges and the bench's input changes.
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rand_state = (seed * 32'h9e37_79b9) ^ 32'h2545_f491;
    if (rand_state == 0) rand_state = 32'h2545_f491;
    repeat (4) void'(rand_next());
    if (test_name.substr(0, 5) == "reset_") ring_start_ns = 0.3 + 0.01 * real'(rand_below(1000));
    else ring_start_ns = 3.3;
    $display("%s: seed %0d, clk_ring starts at %0.3f ns", test_name, seed, ring_start_ns);

    // the longest run, reset_both, takes about 130 us at 1 ns
    watchdog_ns = 1.5e5 + 1.0e5 * core_period;

    if (test_name != "ring") load_cases(run_index);
    shadow_model_reset();

    // both resets low from time zero, released one after the other
    ring_wait(10);
    rst_ring_n = 1'b1;
    ring_reset_rise = ring_cycle;
    core_wait(2);
    rst_core_n = 1'b1;
    ring_wait(12);

    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "inner":      run_generic(1'b0, 1'b0);
      "framing":    run_framing();
      "edges":      run_generic(1'b0, 1'b1);
      "extremes":   run_generic(1'b0, 1'b1);
      "apply":      run_apply();
      "ring":       run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "random":     run_generic(1'b0, 1'b1);
      default:      fail("unknown test name");
    endcase

    core_wait(100);
    ring_wait(4);
    if (pend_valid) fail($sformatf("%s: result still outstanding at the end", pend_what));
    if (noise_on || core_unchecked) fail("random traffic was never cut by a core reset");
    $display("ring: %0d results returned, %0d busy answers, %0d refused, %0d errors",
             results_returned, busy_answers, refused_results, error_results);
    $display("BENCH PASS");
    finished = 1'b1;
  end

endmodule
