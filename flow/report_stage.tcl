source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc

# The flow's SDC leaves scan_en free; the figures of record are func's.
set clock_tree [expr { ![string match "3_*" $::env(STAGE_DB)] }]
sta::clear_sta
set ::clock_tree_built $clock_tree
source $::env(PPP_CONSTRAINTS)/func.sdc
if { $clock_tree } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { [string match "5_*" $::env(STAGE_DB)] || [string match "6_*" $::env(STAGE_DB)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out [open $::env(REPORT_FILE) w]
proc say {line} {
  global out
  puts $line
  puts $out $line
}

# CELLS
set block [ord::get_db_block]
set logic 0
set slvt 0
set flops 0
set gates 0
set macros 0
set physical 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    incr macros
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr physical
    continue
  }
  incr logic
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [string match *_SL $name] } { incr slvt }
  if { [string match SDF* $name] || [string match DFF* $name] } { incr flops }
  if { [string match ICG* $name] } { incr gates }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
say "stage $::env(STAGE_DB)"
say "cells_as_placed $logic (excluding $physical tap, fill and decap cells and $macros macros)"
say [format "slvt_share_pct %.1f" [expr { 100.0 * $slvt / $logic }]]
say "flops $flops clock_gates $gates"
say [format "core_um2 %.1f utilization_pct %.1f" $core_area [expr { 100.0 * $area / $core_area }]]

# TIMING
proc figure {command} {
  sta::redirect_string_begin
  eval $command
  return [string trim [sta::redirect_string_end]]
}
say "setup, worst corner: [figure {report_worst_slack -max -digits 1}]"
say "setup, worst corner: [figure {report_tns -max -digits 1}]"
say "hold, worst corner: [figure {report_worst_slack -min -digits 1}]"
say "setup_violating_endpoints [sta::endpoint_violation_count max]"
puts $out ""
sta::redirect_string_begin
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
set text [sta::redirect_string_end]
puts $text
puts $out $text
close $out
