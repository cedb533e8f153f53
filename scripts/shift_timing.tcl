source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc

# CONSTRAINTS
# Shift runs both clocks at 10 ns. scan_en is left free, unlike sign-off's shift mode, which
# holds it at 1 and so stops every clock gate in the timer. The scan ports keep the flow's
# setup false paths, since sign-off's shift mode times them against their budgets.
sta::clear_sta
set clk_core_period 10000
set scan_en_held ""
set ::clock_tree_built 1
source $::env(PPP_CONSTRAINTS)/common.tcl
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/$::env(STAGE_DB).spef
if { ![file exists $spef] } {
  error "shift_timing: $spef is missing"
}
read_spef $spef

# CHECKS
set corner $::env(CORNERS)
set failures 0
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set untimed [string trim [sta::redirect_string_end]]
if { $untimed ne "" } {
  puts $untimed
  puts "FAIL  $corner: unclocked flip-flops or unconstrained endpoints"
  incr failures
} else {
  puts "pass  $corner: every flip-flop is clocked and every endpoint constrained"
}

set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if { ![llength $scan_flops] } {
  error "shift_timing: no scan flip-flops found"
}
set scan_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
foreach {kind check} {setup max hold min} {
  set path [find_timing_paths -path_delay $check -to $scan_pins -group_path_count 1 -sort_by_slack]
  if { ![llength $path] } {
    puts "FAIL  $corner: no $kind path reaches a scan input"
    incr failures
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  set worst [get_property [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0] slack]
  set line [format "%s: worst %s slack %.1f ps into a scan input, %.1f ps over all paths" $corner $kind $slack $worst]
  if { $slack < 0 || $worst < 0 } {
    puts "FAIL  $line"
    report_checks -path_delay $check -to $scan_pins -format full -digits 1
    incr failures
  } else {
    puts "pass  $line"
  }
}

if { $failures } {
  puts "shift_timing: FAIL ($failures)"
  exit 1
}
puts "shift_timing: PASS"
