# A query that matches nothing stops the run, so that a renamed port or register cannot drop its constraint.
proc found {kind patterns} {
  set objects [get_$kind -quiet $patterns]
  if { ![llength $objects] } {
    error "get_$kind $patterns matches nothing"
  }
  return $objects
}

# CLOCKS
create_clock -name clk_core -period $clk_core_period [found ports clk_core]
create_clock -name clk_ring -period 10000 [found ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
set sram [found lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram

# SCAN ENABLE
if { $scan_en_held ne "" } {
  # The mode fixes scan_en, which is also the test enable of every clock gate.
  set_case_analysis $scan_en_held [found ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# WEST EDGE, DETECTOR INPUT
set detector [found ports det_*]
set_input_delay {*}$core -max 400 $detector
set_input_delay {*}$core -min 0 $detector

# EAST EDGE, OUTPUT TO THE LDPC FRONT END
set front_end [found ports out_*]
set_output_delay {*}$core -max 500 $front_end
set_output_delay {*}$core -min 0 $front_end

# SOUTH EDGE, REGISTER RING
set ring_in [found ports ring_in_*]
set ring_out [found ports ring_out_*]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# SOUTH EDGE, SCAN
set core_scan_in [found ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [found ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in [found ports {scan_in[8]}]
set ring_scan_out [found ports {scan_out[8]}]
set scan_enable [found ports scan_en]
set_input_delay {*}$core -max 4500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4500 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 4500 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# With scan_en free, its tree is timed like a core input, which keeps it short.
set scan_enable_delay [expr { $scan_en_held eq "" ? 400 : 4500 }]
set_input_delay {*}$core -max $scan_enable_delay $scan_enable
set_input_delay {*}$core -min 0 $scan_enable

if { $scan_en_held ne "1" } {
  # Outside shift mode the chains carry nothing, so their inputs keep the hold check alone.
  set_false_path -setup -from [found ports scan_in*]
  # Likewise the chain outputs, which only the tester reads, in shift mode.
  set_false_path -setup -to [found ports scan_out*]
}

# RESETS
set resets [found ports {rst_core_n rst_ring_n}]
set_input_delay {*}$core 0 [found ports rst_core_n]
set_input_delay {*}$ring 0 [found ports rst_ring_n]
# Both reset pins are asynchronous and meet only synchronizers, so their delay is bounded instead of timed to an edge.
set_max_delay 1000 -ignore_clock_latency -from $resets
# A reset pin has no hold relation with either clock.
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
set request_sync [found cells {u_regfile.u_req_sync.stage[0]*}]
set request_word [found cells {u_ring_node.word_write* u_ring_node.word_bytes*}]
set response_sync [found cells {u_ring_node.u_ack_sync.stage[0]*}]
set response_word [found cells {u_regfile.resp_word*}]

# The request enters clk_core through its three-flop synchronizer, which bounds it instead of an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $request_sync
# The synchronizer's first flop has no hold relation with clk_ring.
set_false_path -hold -from [get_clocks clk_ring] -to $request_sync
# The request word stands still while the request is high, so only its skew against the request is bounded.
set_max_delay 1000 -ignore_clock_latency -from $request_word -to [get_clocks clk_core]
# The held request word changes only while the core ignores it.
set_false_path -hold -from $request_word -to [get_clocks clk_core]

# The acknowledge enters clk_ring through its two-flop synchronizer, which bounds it instead of an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $response_sync
# The synchronizer's first flop has no hold relation with clk_core.
set_false_path -hold -from [get_clocks clk_core] -to $response_sync
# The response word stands still while the acknowledge is high, so only its skew against it is bounded.
set_max_delay 1000 -ignore_clock_latency -from $response_word -to [get_clocks clk_ring]
# The held response word changes only while the node ignores it.
set_false_path -hold -from $response_word -to [get_clocks clk_ring]
