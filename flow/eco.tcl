# ECO on the routed database, before fill and the final report (make final runs it):
# extract the routed wires, repair the slew, capacitance and timing misses that extraction shows,
# place only the new and resized cells, and route again only the nets whose pins changed.
# Reads 5_route.odb and writes 6_1_fill.odb and 6_1_fill.sdc, so it always starts from the router's
# own result. With nothing to repair it writes the routed database unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set report_file $::env(REPORTS_DIR)/6_eco.txt
set report [open $report_file w]

proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco_extracted.spef
  write_spef $spef
  # One read for each corner, so that the fast corner keeps its own delays with the wires
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Misses that extraction shows, for the report and the decisions below
# Setup is judged as sign-off's func mode judges it, with scan_en held at 0: with scan_en free, as
# the flow leaves it, the scan_en tree itself is a setup path that no sign-off mode has. Hold and
# the electrical limits are judged with it free, which times the shift paths too.
proc func_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}
proc free_scan_en {} {
  unset_case_analysis [get_ports scan_en]
}

proc misses {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set hold [sta::worst_slack_cmd min]
  func_mode
  set setup [sta::worst_slack_cmd max]
  free_scan_en
  say [format "%-7s slew misses %d, capacitance misses %d, worst setup %.1f ps, worst hold %.1f ps" \
    $label $slew $cap [expr { $setup * 1e12 }] [expr { $hold * 1e12 }]]
  return [list $slew $cap $setup $hold]
}

extract
lassign [misses before] slew cap setup hold

if { $slew == 0 && $cap == 0 && $setup >= 0 && $hold >= 0 } {
  say "nothing to repair: the routed database is written unchanged"
} else {
  set block [ord::get_db_block]
  # The cells as routed: name, master and whether they were fixed in place
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  remove_fillers
  global_route -start_incremental
  if { $slew > 0 || $cap > 0 } {
    repair_design_helper
  }
  if { $setup < 0 } {
    func_mode
    repair_timing_helper -setup
    free_scan_en
  }
  if { $hold < 0 } {
    repair_timing_helper -hold
  }

  # Only new and resized cells may move while they are legalised.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      lappend changed $inst
    } elseif { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" \
           && [lindex [dict get $before $name] 1] eq "PLACED" } {
      $inst setPlacementStatus PLACED
    }
  }
  set added 0
  foreach inst $changed {
    if { ![dict exists $before [$inst getName]] } {
      incr added
    }
  }
  set removed [expr { [dict size $before] - ([llength [$block getInsts]] - $added) }]
  say "cells added: $added, resized: [expr { [llength $changed] - $added }], removed: $removed"

  # Every net on a changed cell loses its wires and is routed again.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0 } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  say "nets routed again: [dict size $nets]"
  global_route -end_incremental

  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$additional_args
  if { ![design_is_routed] } {
    error "eco: nets are left unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract
  misses after
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
