source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc
estimate_parasitics -placement

# HOLD BUFFERS OF THE STAGE
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds [$inst getName]
  }
}
set report [open $::env(REPORT_FILE) w]
puts $report "stage $::env(STAGE_DB), corner $::env(CORNERS), hold buffers in the stage: [llength $holds]"
puts $report "hold with them: worst [format %.1f [worst_slack -min]] ps"

# Removed with an empty list, remove_buffers would strip every buffer, the clock tree too.
if {[llength $holds] > 0} {
  remove_buffers {*}[get_cells $holds]
}
estimate_parasitics -placement
set violating [sta::endpoint_violation_count min]
puts $report "hold without them: worst [format %.1f [worst_slack -min]] ps, $violating endpoints under 0 ps"

# REPAIR AT THIS CORNER ALONE
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(HOLD_CELLS) ne ""} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
array set masters {}
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [lsearch -exact $holds [$inst getName]] < 0} {
    incr masters([[$inst getMaster] getName])
    incr count
  }
}
puts $report "repair at this corner alone inserted $count hold buffers; hold after: worst [format %.1f [worst_slack -min]] ps"
foreach master [lsort [array names masters]] {
  puts $report [format "  %-22s %5d" $master $masters($master)]
}
close $report
