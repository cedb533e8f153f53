// Reset of the gate-level netlist from an all-X state, recording the outputs every cycle.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  logic        clk_core   = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;

  logic        out_valid;
  logic        out_start;
  logic [3:0]  out_bits;
  logic [31:0] out_samples;
  logic [27:0] out_residuals;
  logic [7:0]  out_status;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // CLOCKS
  // The ring clock is offset so that its edges never meet those of the core clock.
  always #0.5 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #5 clk_ring = ~clk_ring;
  end

  // DUT
  // Inputs are idle, scan is off and no register or SRAM is initialised.
  lancetfish_ppp dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .det_valid      (1'b0),
    .det_start      (1'b0),
    .det_bits       (4'b0),
    .det_samples    (32'b0),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_bits       (out_bits),
    .out_samples    (out_samples),
    .out_residuals  (out_residuals),
    .out_status     (out_status),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'b0),
    .scan_out       ()
  );

  // RESETS
  // Each reset pin is released at the falling edge after its count of rising edges.
  string trace_file;
  int    core_cycles;
  int    ring_cycles;
  int    run_cycles;
  int    trace;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file) || !$value$plusargs("core_cycles=%d", core_cycles)
        || !$value$plusargs("ring_cycles=%d", ring_cycles) || !$value$plusargs("run_cycles=%d", run_cycles))
      $fatal(1, "reset_xcheck_tb: +trace, +core_cycles, +ring_cycles and +run_cycles are needed");
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "reset_xcheck_tb: cannot write %s", trace_file);

    fork
      begin
        repeat (core_cycles) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (ring_cycles) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join

    repeat (run_cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    $fclose(trace);
    trace = 0;
    $display("reset_xcheck_tb: done at %0t", $time);
    $finish;
  end

  // TRACE
  // Outputs are sampled at the rising edge, before the flops' clock-to-QN step.
  always @(posedge clk_core) begin
    if (trace != 0)
      $fdisplay(trace, "core %0.3f %b %b %b %b %b %b %b", $realtime, rst_core_n, out_valid, out_start, out_status,
                out_bits, out_samples, out_residuals);
  end

  always @(posedge clk_ring) begin
    if (trace != 0)
      $fdisplay(trace, "ring %0.3f %b %b %b", $realtime, rst_ring_n, ring_out_valid, ring_out_data);
  end

endmodule
