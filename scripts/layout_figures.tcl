source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc judge {ok line} {
  global failures
  if { $ok } {
    puts "pass  $line"
  } else {
    puts "FAIL  $line"
    incr failures
  }
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    if { ![string match TAPCELL* [$master getName]] } {
      lappend logic $inst
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
if { $core_area <= 0 || ![llength $logic] } {
  error "layout_figures: no core area or no cells in $::env(STAGE_DB)"
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
judge [expr { $utilization > 0 && $utilization <= 100 }] \
  [format "utilization %.1f%% (cells %.1f um2, SRAMs %.1f um2, core %.1f um2)" $utilization $cell_area $macro_area $core_area]

# SLVT SHARE
set slvt 0
foreach inst $logic {
  if { [string match *_SL [[$inst getMaster] getName]] } {
    incr slvt
  }
}
set share [expr { 100.0 * $slvt / [llength $logic] }]
judge [expr { $share <= 25.0 }] [format "SLVT share %.1f%% of %d cells (at most 25%%)" $share [llength $logic]]

# CLOCK GATING SHARE
# A flop is gated when its clock pin traces back through clock buffers and inverters to a gate.
proc clock_source {net} {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] } {
      return port
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return undriven
    }
    set name [[$driver getMaster] getName]
    if { [string match ICG* $name] } {
      return gate
    }
    if { ![regexp {^(BUF|CKINV|INV|HB)} $name] } {
      return "other $name"
    }
    set net [[$driver findITerm A] getNet]
  }
  return undriven
}
set flops 0
set gated 0
set odd {}
foreach inst $logic {
  set clock [$inst findITerm CLK]
  if { ![string match SDF* [[$inst getMaster] getName]] || $clock == "NULL" } {
    continue
  }
  incr flops
  set source [clock_source [$clock getNet]]
  if { $source eq "gate" } {
    incr gated
  } elseif { $source ne "port" } {
    lappend odd "[$inst getName] ($source)"
  }
}
judge [expr { $flops > 0 && ![llength $odd] }] "every flop's clock traces to a port or a gate ($flops flops)[expr { [llength $odd] ? ": [lrange $odd 0 4]" : "" }]"
set gated_share [expr { $flops ? 100.0 * $gated / $flops : 0 }]
judge [expr { $gated_share >= 85.0 }] [format "flops behind clock gates %.1f%% (%d of %d, at least 85%%)" $gated_share $gated $flops]

# CLOCK TREE
# The spread of insertion over the clk_core register and SRAM clock pins and within each gated branch is
# judged at SS, where the targets are set. Other clocks and corners are printed.
proc gate_of {iterm} {
  set source [clock_source [$iterm getNet]]
  if { $source ne "gate" } {
    return ""
  }
  set net [$iterm getNet]
  while { 1 } {
    set driver [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set spef $::env(RESULTS_DIR)/$::env(STAGE_DB).spef
if { ![file exists $spef] } {
  error "layout_figures: $spef is missing"
}
read_spef $spef
set_propagated_clock [all_clocks]
set judged [expr { $::env(CORNERS) eq "slow" }]
foreach clock {clk_core clk_ring} {
  set arrivals {}
  array unset branch
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      judge 0 "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    set gate [gate_of [sta::sta_to_db_pin $pin]]
    if { $gate ne "" } {
      lappend branch($gate) $arrival
    }
  }
  if { ![llength $arrivals] } {
    judge 0 "$clock: no register clock arrivals"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set mean [expr { [tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals] }]
  set line [format "%s at %s: insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps over %d register and SRAM clock pins" \
    $clock $::env(CORNERS) $earliest $latest $mean [expr { $latest - $earliest }] [llength $arrivals]]
  set worst 0.0
  set worst_gate ""
  foreach gate [array names branch] {
    set values [lsort -real $branch($gate)]
    set spread [expr { [lindex $values end] - [lindex $values 0] }]
    if { $spread > $worst } {
      set worst $spread
      set worst_gate $gate
    }
  }
  set branch_line [format "%s at %s: worst spread within a gated branch %.1f ps (%s, %d branches)" \
    $clock $::env(CORNERS) $worst $worst_gate [array size branch]]
  if { $judged && $clock eq "clk_core" } {
    judge [expr { $latest - $earliest <= 80.0 }] "$line (at most 80 ps)"
    judge [expr { [array size branch] > 0 && $worst <= 20.0 }] "$branch_line (at most 20 ps)"
  } else {
    puts "info  $line"
    puts "info  $branch_line"
  }
  puts [format "      earliest %.1f ps at %s" $earliest $earliest_pin]
  puts [format "      latest %.1f ps at %s" $latest $latest_pin]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if { $failures } {
  puts "layout_figures: FAIL ($failures)"
  exit 1
}
puts "layout_figures: PASS"
