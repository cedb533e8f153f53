module power_window (
  input logic clk_core,
  input logic det_valid,
  input logic out_valid,
  input logic ring_in_valid,
  input bit   playing
);

  localparam int RING_QUIET = 256;   // clk_core cycles without a frame after programming
  localparam int IDLE_CYCLES = 10240;

  string  test_name = "";
  string  dump_file = "";
  bit     open = 1'b0;
  bit     closed = 1'b0;
  bit     ring_seen = 1'b0;
  int     quiet = 0;
  longint cycles = 0;
  longint valid_cycles = 0;
  realtime start_time;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("power_vcd=%s", dump_file)) dump_file = "power.vcd";
  end

  task automatic window_open();
    open = 1'b1;
    start_time = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, lancetfish_ppp_tb.dut);
  endtask

  task automatic window_close();
    closed = 1'b1;
    $dumpflush;
    $display("POWER WINDOW %s %0.0f %0.0f %0d %0d", test_name, start_time * 1000.0, $realtime * 1000.0,
             cycles, valid_cycles);
  endtask

  // Both ends are taken at a rising edge of clk_core, before the bench moves its inputs.
  always @(posedge clk_core) begin
    if (open && !closed) begin
      case (test_name)
        "idle":  if (cycles == IDLE_CYCLES) window_close();
        default: if (!playing) window_close();
      endcase
    end

    if (!open) begin
      case (test_name)
        "idle": begin
          // The bench programs a set over the ring first, and the window opens once the ring is quiet.
          if (ring_in_valid) begin
            ring_seen = 1'b1;
            quiet = 0;
          end else if (ring_seen) begin
            quiet++;
          end
          if (quiet == RING_QUIET) window_open();
        end
        "workload", "inner": if (out_valid === 1'b1 && playing) window_open();
        default: ;
      endcase
    end

    if (open && !closed) begin
      cycles++;
      if (det_valid === 1'b1) valid_cycles++;
    end
  end

  final begin
    if (!closed) $display("POWER WINDOW %s never closed", test_name);
  end

endmodule

bind lancetfish_ppp_tb power_window u_power_window (
  .clk_core      (clk_core),
  .det_valid     (det_valid),
  .out_valid     (out_valid),
  .ring_in_valid (ring_in_valid),
  .playing       (play_on)
);
