set block [ord::get_db_block]
set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set half_window [expr {$::env(CLOCK_BALANCE_WINDOW) / 2.0}]
set branch_skew $::env(CLOCK_BRANCH_SKEW)

proc input_of {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The clock port at the root of a net, and whether a clock gate lies on the way
proc trace_up {net} {
  set gated 0
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
    }
    set net [[input_of $driver] getNet]
  }
  return [list [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0] $gated]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins and buffers below a net, through buffers only
proc below {net} {
  set pins {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [below [[$inst findITerm Y] getNet]] more_pins more_buffers
      lappend pins {*}$more_pins
      lappend buffers {*}$more_buffers
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [pin_name $iterm]
    }
  }
  return [list $pins $buffers]
}

proc arrivals {pins} {
  lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}
}

# BRANCHES
# A branch is what one delay buffer can move: the registers behind one clock gate, one SRAM, or the
# ungated registers of one leaf. Each holds the pins that a delay buffer goes in front of, the
# clock pins that it judges, and the buffers below the gate that may be upsized.
set ::clock_branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[string match sram_clkbuf_* [$inst getName]]} {
    set output [$inst findITerm Y]
  } else {
    continue
  }
  if {[lindex [trace_up [[input_of $inst] getNet]] 0] ne "clk_core"} {
    continue
  }
  if {[string match ICG* $master]} {
    lassign [below [$output getNet]] pins buffers
  } else {
    set pins [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
    set buffers {}
  }
  if {[llength $pins]} {
    lappend ::clock_branches [list [$inst getName] [list [input_of $inst]] $pins $buffers]
  }
}

foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [string match sram_clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [trace_up $net] port gated
  if {$port ne "clk_core" || $gated} {
    continue
  }
  set entries {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend entries $iterm
    } else {
      incr others
    }
  }
  if {[llength $entries]} {
    set buffers [expr {$others == 0 && [string match BUF* [[[$driver getInst] getMaster] getName]] ? [list [$driver getInst]] : {}}]
    lappend ::clock_branches [list [$net getName] $entries [lmap iterm $entries {pin_name $iterm}] $buffers]
  }
}

set ::clock_register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend ::clock_register_pins [get_full_name $pin]
  }
}

proc summary {label} {
  set values [lsort -real -index 0 [lmap pin $::clock_register_pins value [arrivals $::clock_register_pins] {
    list $value $pin
  }]]
  set worst 0.0
  foreach branch $::clock_branches {
    set branch_values [lsort -real [arrivals [lindex $branch 2]]]
    set worst [expr {max($worst, [lindex $branch_values end] - [lindex $branch_values 0])}]
  }
  lassign [lindex $values 0] earliest earliest_pin
  lassign [lindex $values end] latest latest_pin
  set median [lindex $values [expr {[llength $values] / 2}] 0]
  puts [format "Clock balance %s: register and SRAM clock pins %.1f to %.1f ps, median %.1f, spread %.1f, worst branch %.1f ps" \
    $label $earliest $latest $median [expr {$latest - $earliest}] $worst]
  puts "  earliest $earliest_pin, latest $latest_pin"
  return $median
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set median [summary before]
set low [expr {$median - $half_window}]
set high [expr {$median + $half_window}]
puts [format "Clock balance: %d branches, window %.1f to %.1f ps" [llength $::clock_branches] $low $high]

# BALANCE
# Each round puts a BUFx2 in front of an early branch, or upsizes the slowest buffer on the way to a
# late branch's latest pin. A branch wider than CLOCK_BRANCH_SKEW gets the slowest buffer towards its
# latest pin upsized, among those that do not feed its earliest pin. Up to three larger sizes are
# tried, and one is kept only if the latest pin comes earlier with it, since several steps of the
# kit's size ladder are slower at a light load. The window stays where it was set before the first round, and a delay buffer goes in
# only where the branch's latest pin stays inside it with about a BUFx2's delay added.
set step 20.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_buffers 0
set upsized 0
set settled {}
for {set round 1} {$round <= 12} {incr round} {
  set changes 0
  foreach branch $::clock_branches {
    lassign $branch name entries pins buffers
    set values [arrivals $pins]
    set earliest_value [tcl::mathfunc::min {*}$values]
    set latest_value [tcl::mathfunc::max {*}$values]
    set early [expr {$earliest_value < $low}]
    set late [expr {$latest_value > $high}]

    if {$early && !$late} {
      if {$latest_value + $step > $high} {
        continue
      }
      set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_buffers]
      set net [odb::dbNet_create $block clkdelay_net_$delay_buffers]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[lindex $entries 0] getNet]
      foreach iterm $entries {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[[[lindex $entries 0] getInst] getLocation]
      $buffer setPlacementStatus PLACED
      incr delay_buffers
      incr changes
      continue
    }
    if {!$late && $latest_value - $earliest_value <= $branch_skew} {
      continue
    }

    set ordered [lsort -real -index 1 [lmap pin $pins value $values {list $pin $value}]]
    set earliest [lindex $ordered 0 0]
    set latest [lindex $ordered end 0]
    set slowest ""
    set slowest_delay 0.0
    foreach buffer $buffers {
      if {[lsearch -exact $settled [$buffer getName]] >= 0} {
        continue
      }
      lassign [below [[$buffer findITerm Y] getNet]] reached
      if {[lsearch -exact $reached $latest] < 0} {
        continue
      }
      if {!$late && [lsearch -exact $reached $earliest] >= 0} {
        continue
      }
      set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
        - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
      if {$delay > $slowest_delay} {
        set slowest $buffer
        set slowest_delay $delay
      }
    }
    if {$slowest eq ""} {
      continue
    }

    regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$slowest getMaster] getName] original size flavour
    set kept 0
    set index [lsearch -exact $sizes $size]
    foreach larger [lrange $sizes [expr {$index + 1}] [expr {$index + 3}]] {
      replace_cell [get_cells [$slowest getName]] ${larger}_ASAP7_75t_$flavour
      if {[get_property [get_pins $latest] arrival_max_rise] < $latest_value - 0.5} {
        set kept 1
        break
      }
    }
    if {$kept} {
      incr upsized
      incr changes
    } else {
      replace_cell [get_cells [$slowest getName]] $original
      lappend settled [$slowest getName]
    }
  }
  if {!$changes} {
    break
  }
  estimate_parasitics -placement
  summary "round $round ($changes changes)"
}
puts "Clock balance: $delay_buffers delay buffers, $upsized buffers upsized, [llength $settled] left as they were"

# BRANCHES LEFT OUTSIDE
foreach branch $::clock_branches {
  lassign $branch name entries pins buffers
  set values [lsort -real [arrivals $pins]]
  set spread [expr {[lindex $values end] - [lindex $values 0]}]
  if {[lindex $values 0] < $low || [lindex $values end] > $high || $spread > $branch_skew} {
    puts [format "  outside: %s, %d pins, %.1f to %.1f ps" $name [llength $pins] [lindex $values 0] [lindex $values end]]
  }
}
