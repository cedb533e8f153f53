// Scan shift of the gate-level netlist, recording scan_out after every shift.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_SHIFTS = 8192;

  logic       clk     = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [8:0] pattern [MAX_SHIFTS];

  // Both domains shift on one 10 ns clock.
  always #5 clk = ~clk;

  // DUT
  lancetfish_ppp dut (
    .clk_core       (clk),
    .clk_ring       (clk),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .det_valid      (1'b0),
    .det_start      (1'b0),
    .det_bits       (4'b0),
    .det_samples    (32'b0),
    .out_valid      (),
    .out_start      (),
    .out_bits       (),
    .out_samples    (),
    .out_residuals  (),
    .out_status     (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT
  // Line k of the trace is scan_out after shift k+1, sampled at the falling edge.
  string  pattern_file;
  string  trace_file;
  int     shifts;
  int     trace;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("shifts=%d", shifts))
      $fatal(1, "scan_shift_tb: +pattern, +trace and +shifts are needed");
    if (shifts < 1 || shifts > MAX_SHIFTS)
      $fatal(1, "scan_shift_tb: +shifts=%0d is out of range", shifts);
    $readmemb(pattern_file, pattern, 0, shifts - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", trace_file);

    scan_in = pattern[0];
    for (int k = 1; k <= shifts; k++) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      if (k < shifts)
        scan_in = pattern[k];
    end
    $fclose(trace);
    $display("scan_shift_tb: %0d shifts done", shifts);
    $finish;
  end

endmodule
