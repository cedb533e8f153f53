source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Setup is mended to this margin (ps) over sign-off's bar of zero, for the difference between this
# extraction and sign-off's.
set setup_margin 10.0
set max_rounds 40

set report [open $::env(REPORTS_DIR)/6_eco.txt w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_extracted.spef
write_spef $spef
# One read for each corner, so that the fast corner keeps its own delays with the wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Setup is judged as sign-off's func mode judges it, with scan_en held at 0: with scan_en free, as
# the flow leaves it, the scan_en tree itself is a setup path that no sign-off mode has. Hold and
# the electrical limits are judged with it free, which times the shift paths too.
proc func_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [expr { [sta::worst_slack_cmd max] * 1e12 }]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

proc misses {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set setup [func_setup]
  say [format "%-7s slew misses %d, capacitance misses %d, worst func setup %.1f ps, worst hold %.1f ps" \
    $label $slew $cap $setup $hold]
  return [list $slew $cap $setup $hold]
}

# The SLVT twin of an LVT master, if it has the same outline and pin shapes, so that a swap moves no wire
proc twin {master} {
  set name [$master getName]
  if { ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name] } {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] \
         || [$twin getHeight] != [$master getHeight] } {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if { $other eq "NULL" } {
      return ""
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [lsort $shapes] ne [lsort $other_shapes] } {
      return ""
    }
  }
  return $twin_name
}

# Clock gates and the clock tree's cells stay as built.
proc clock_cell {inst} {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

lassign [misses before] slew cap setup hold
# A miss that a swap cannot mend stops the stage, because the ECO adds and moves no cells. The
# incremental router reopened every net of this block when it was tried.
if { $cap > 0 } {
  error "eco: $cap capacitance misses need new buffers, which this ECO does not place"
}
set block [ord::get_db_block]
set swapped {}

# SLEW: the driver of each net with a pin over its limit goes to its SLVT twin, which drives the
# same wire faster.
if { $slew > 0 } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -verbose
  set text [sta::redirect_string_end]
  set slew_pins [regexp -all -inline -line {^Pin (\S+) [\^v] \(corner \S+\)$} $text]
  if { [llength $slew_pins] / 2 != $slew } {
    error "eco: $slew slew misses counted but [expr {[llength $slew_pins] / 2}] read from the report"
  }
  set slew_drivers [dict create]
  foreach {line pin_name} $slew_pins {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set sta_driver [$driver_pin instance]
      set driver [sta::sta_to_db_inst $sta_driver]
      set twin_name [twin [$driver getMaster]]
      if { $twin_name ne "" && ![clock_cell $driver] } {
        dict set slew_drivers [$driver getName] [list $twin_name $sta_driver]
      } else {
        say "slew at $pin_name: driver [$driver getName] has no SLVT twin or is a clock cell"
      }
    }
  }
  dict for {inst_name swap} $slew_drivers {
    lassign $swap twin_name sta_inst
    replace_cell $sta_inst $twin_name
    lappend swapped [list $inst_name $twin_name]
  }
  say [format "slew: %d drivers to SLVT, %d misses left" [dict size $slew_drivers] [sta::max_slew_violation_count]]
}

# CLOCK SLEW: sign-off holds every clock pin to 50 ps at the typical corner. The slow corner,
# whose edges are slower, stands in for it here: the driver of each clock net with a register pin over
# 60 ps at SS goes to its SLVT twin.
set clock_slew_limit 60.0
set clock_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin slew_max] <= $clock_slew_limit } {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set sta_driver [$driver_pin instance]
    set driver [sta::sta_to_db_inst $sta_driver]
    set twin_name [twin [$driver getMaster]]
    if { $twin_name ne "" } {
      dict set clock_drivers [$driver getName] [list $twin_name $sta_driver]
    } else {
      say "clock net [get_full_name $net]: driver [$driver getName] has no SLVT twin"
    }
  }
}
dict for {inst_name swap} $clock_drivers {
  lassign $swap twin_name sta_inst
  replace_cell $sta_inst $twin_name
  lappend swapped [list $inst_name $twin_name]
}
set worst_clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set worst_clock_slew [expr { max($worst_clock_slew, [get_property $pin slew_max]) }]
}
say [format "clock slew: %d drivers to SLVT, worst register clock pin %.1f ps at SS" \
  [dict size $clock_drivers] $worst_clock_slew]

# SETUP: swap every LVT cell, clock tree excepted, on each func path under the margin at the slow
# corner, worst paths first, until none is left or no swap remains.
set round 0
while { $setup < $setup_margin && $round < $max_rounds } {
  incr round
  set_case_analysis 0 [get_ports scan_en]
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
              -slack_max $setup_margin -sort_by_slack]
  set candidates [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set sta_inst [$pin instance]
      if { [catch { sta::sta_to_db_inst $sta_inst } inst] || $inst eq "NULL" } {
        continue
      }
      set inst_name [$inst getName]
      if { [dict exists $candidates $inst_name] || [clock_cell $inst] } {
        continue
      }
      set twin_name [twin [$inst getMaster]]
      if { $twin_name ne "" } {
        dict set candidates $inst_name [list $twin_name $sta_inst]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  if { ![dict size $candidates] } {
    break
  }
  dict for {inst_name swap} $candidates {
    lassign $swap twin_name sta_inst
    replace_cell $sta_inst $twin_name
    lappend swapped [list $inst_name $twin_name]
  }
  set setup [func_setup]
  say [format "round %d: %d cells to SLVT, worst func setup %.1f ps" $round [dict size $candidates] $setup]
}
foreach line $swapped {
  puts $report "swapped [join $line]"
}

lassign [misses after] slew cap setup hold
# Slew misses left after the swaps are listed, not stopped on: this extraction has one RC corner,
# and sign-off's electrical check judges every pin with its own corners.
if { $slew > 0 } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -verbose
  say "slew misses left for sign-off's electrical check:\n[sta::redirect_string_end]"
}
close $report
if { $setup < 0 || $hold < 0 || $cap > 0 } {
  error "eco: misses left after [llength $swapped] swaps (see 6_eco.txt)"
}
if { $setup < $setup_margin } {
  puts "eco: setup is met but under the ${setup_margin} ps margin"
}

# Extraction drops the router's patches from the database it reads, so the swaps are written into a
# fresh copy of the routed database instead.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_route.odb
set routed_block [[$routed getChip] getBlock]
foreach line $swapped {
  lassign $line inst_name twin_name
  set inst [$routed_block findInst $inst_name]
  set twin [$routed findMaster $twin_name]
  if { $inst eq "NULL" || $twin eq "NULL" || ![$inst swapMaster $twin] } {
    error "eco: cannot swap $inst_name to $twin_name in the routed database"
  }
}
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
