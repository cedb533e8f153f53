# Where the hold buffers of a saved stage sit, for the run records (make hold-paths).
#
# Part 1 classes every hold buffer (an instance named hold*) by the pins that it reaches when walking
# down through hold buffers, buffers and inverters: scan inputs only, a scan input and other pins,
# flop data inputs, SRAM inputs, or other logic. Each buffer is counted once.
# Part 2 pairs every scan flop with the flop that drives its scan input (walking up through hold
# buffers, buffers and inverters), reads both clock arrivals at the loaded corner (sign-off's SPEF
# from SPEF_FILE if given, else the stage's placement estimate) and counts the pairs with a hold buffer
# by how late the capture flop is clocked after the launch flop.
# The script judges nothing: it is a report, and a missing count or pin is an error.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "SPEF $::env(SPEF_FILE)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc is_hold {inst} { return [string match "hold*" [$inst getName]] }
proc is_pass {inst} {
  set m [[$inst getMaster] getName]
  return [expr {[is_hold $inst] || [string match "BUF*" $m] || [string match "INV*" $m]}]
}
proc first_iterm {inst output} {
  foreach it [$inst getITerms] {
    if {$output && [$it isOutputSignal]} { return $it }
    if {!$output && [$it isInputSignal]} { return $it }
  }
  error "[$inst getName] has no signal [expr {$output ? "output" : "input"}]"
}
proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
  return ""
}
proc sink_class {it} {
  set inst [$it getInst]
  set m [[$inst getMaster] getName]
  set p [[$it getMTerm] getName]
  if {[$inst isBlock]} { return "sram" }
  if {[string match "SDF*" $m] || [string match "DFF*" $m]} { return [expr {$p eq "SI" ? "si" : "d"}] }
  return "logic"
}

# Part 1
array set classes {si_only 0 si_and_other 0 data 0 sram 0 logic 0}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set todo [list $inst]
  set seen [dict create]
  set kinds [dict create]
  while {[llength $todo]} {
    set i [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen $i]} continue
    dict set seen $i 1
    set net [[first_iterm $i 1] getNet]
    if {$net eq "NULL" || $net eq ""} { error "[$i getName] drives no net" }
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} continue
      if {[is_pass [$it getInst]]} { lappend todo [$it getInst] } else { dict set kinds [sink_class $it] 1 }
    }
    if {[llength [$net getBTerms]]} { dict set kinds logic 1 }
  }
  set k [lsort [dict keys $kinds]]
  if {$k eq "si"} {
    incr classes(si_only)
  } elseif {"si" in $k} {
    incr classes(si_and_other)
  } elseif {"sram" in $k} {
    incr classes(sram)
  } elseif {"d" in $k} {
    incr classes(data)
  } elseif {$k eq "logic"} {
    incr classes(logic)
  } else {
    error "hold buffer [$inst getName] reaches no pin"
  }
}

# Part 2
set arrival [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  dict set arrival [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
}
set registers [dict create]
foreach cell [all_registers] { dict set registers [get_full_name $cell] 1 }
set buckets {{-1e9 -5} {-5 0} {0 5} {5 10} {10 1e9}}
foreach b $buckets { set pairs($b) 0; set with($b) 0 }
set npairs 0; set shared 0
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  set holds 0
  set drv ""
  while {$net ne "NULL" && $net ne ""} {
    set d [driver_of $net]
    if {$d eq ""} break
    set di [$d getInst]
    if {[is_pass $di]} {
      if {[is_hold $di]} { incr holds }
      set net [[first_iterm $di 0] getNet]
      continue
    }
    if {[string match "SDF*" [[$di getMaster] getName]]} { set drv $di }
    break
  }
  if {$drv eq ""} continue
  set cap [string map {\\ ""} [$inst getName]]
  set launch [string map {\\ ""} [$drv getName]]
  foreach name [list $launch $cap] {
    if {![dict exists $registers $name]} { error "scan flop $name is not a register to the timer" }
  }
  # pairs of clk_core flops only
  if {![dict exists $arrival $cap] || ![dict exists $arrival $launch]} continue
  set a_cap [dict get $arrival $cap]
  set a_launch [dict get $arrival $launch]
  incr npairs
  set late [expr {($a_cap - $a_launch)}]
  foreach b $buckets {
    if {$late >= [lindex $b 0] && $late < [lindex $b 1]} {
      incr pairs($b)
      if {$holds} { incr with($b) }
    }
  }
}

set f [open $::env(REPORT_FILE) w]
puts $f "stage $::env(STAGE_DB), corner $::env(CORNERS), $parasitics"
puts $f "hold buffers $total"
puts $f [format "  %-40s %6d" "scan inputs only" $classes(si_only)]
puts $f [format "  %-40s %6d" "a scan input and other pins" $classes(si_and_other)]
puts $f [format "  %-40s %6d" "flop data inputs, no scan input" $classes(data)]
puts $f [format "  %-40s %6d" "SRAM inputs, no scan input" $classes(sram)]
puts $f [format "  %-40s %6d" "other logic only" $classes(logic)]
puts $f "clk_core scan pairs $npairs, by capture clock after launch clock (ps): pairs, with a hold buffer"
foreach b $buckets {
  puts $f [format "  %-40s %6d %6d" "[lindex $b 0] to [lindex $b 1]" $pairs($b) $with($b)]
}
close $f
