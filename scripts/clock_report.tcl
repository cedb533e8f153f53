source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc

sta::clear_sta
set ::clock_tree_built 1
source $::env(PPP_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$::env(STAGE_DB).spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { [string match "5_*" $::env(STAGE_DB)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT_FILE) w]
puts $report "stage $::env(STAGE_DB), corner $::env(CORNERS), parasitics [expr {[file exists $spef] ? {extracted} : {estimated}}]"

# CLOCK PINS OF REGISTERS AND SRAMS
foreach clock {clk_core clk_ring} {
  set arrivals {}
  set slews {}
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $cell] } {
      continue
    }
    lappend pins [list [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  if { ![llength $arrivals] } {
    error "no clock pins found for $clock"
  }
  set arrivals [lsort -real $arrivals]
  set slews [lsort -real $slews]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts $report [format "%s: %d clock pins, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" $clock $count \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  set at [lmap share {0.01 0.05 0.5 0.95 0.99} {lindex $arrivals [expr {int($share * ($count - 1))}]}]
  puts $report [format "%s: insertion percentiles 1, 5, 50, 95, 99: %.1f %.1f %.1f %.1f %.1f ps" $clock {*}$at]
  puts $report [format "%s: clock-pin slew max %.1f ps, 99th percentile %.1f ps" $clock \
    [lindex $slews end] [lindex $slews [expr {int(0.99 * ($count - 1))}]]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 0 4] {
    puts $report [format "  slew %.1f ps, arrival %.1f ps at %s" {*}$entry]
  }
  foreach entry [concat [lrange [lsort -real -index 1 $pins] 0 2] [lrange [lsort -real -decreasing -index 1 $pins] 0 2]] {
    puts $report [format "  arrival %.1f ps at %s" [lindex $entry 1] [lindex $entry 2]]
  }
}

# TREE CELLS
set buffers 0
set gates 0
set hold 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    incr gates
  } elseif { [string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]] } {
    incr buffers
  } elseif { [string match hold* [$inst getName]] } {
    incr hold
  }
}
puts $report "clock buffers $buffers, clock gates $gates, hold buffers $hold"

report_clock_skew > $::env(REPORT_FILE).skew
close $report
puts [exec cat $::env(REPORT_FILE)]
