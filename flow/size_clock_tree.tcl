set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set target $::env(CLOCK_SLEW_TARGET)
set block [ord::get_db_block]

proc worst_load_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Only the buffers below a clock gate are sized, and the trunk keeps the builder's sizes. Sized for
# slew alone, each branch gets a delay of its own, so flow/balance_clock_tree.tcl evens them out after.
proc below_gate {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    return 1
  }
  if {[string match BUF* [$master getName]]} {
    return [below_gate [$driver getInst]]
  }
  return 0
}

set buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [below_gate $inst]} {
    lappend buffers [list [$inst getName] [$net getName]]
  }
}

estimate_parasitics -placement
array set before {}
foreach entry $buffers {
  incr before([[[$block findInst [lindex $entry 0]] getMaster] getName])
}

# SIZING
# Each buffer gets the smallest size whose slew at its loads stays within CLOCK_SLEW_TARGET (ps, SS,
# placement estimate). The builder gives every gated net a BUFx12 head, which mostly drives a leaf
# of eight flip-flops. Two passes, since a smaller driver above slows the edge into the one below.
for {set pass 1} {$pass <= 2} {incr pass} {
  set over 0
  foreach entry $buffers {
    lassign $entry name net_name
    set inst [$block findInst $name]
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
    foreach size $sizes {
      replace_cell [get_cells $name] ${size}_ASAP7_75t_$flavour
      if {[worst_load_slew $net_name] <= $target} {
        break
      }
    }
    if {[worst_load_slew $net_name] > $target} {
      incr over
    }
  }
  puts "Clock buffer sizing pass $pass: [llength $buffers] buffers, $over above $target ps"
}

array set after {}
foreach entry $buffers {
  incr after([[[$block findInst [lindex $entry 0]] getMaster] getName])
}
puts "Clock buffers by size, before and after"
foreach master [lsort -dictionary [lsort -unique [concat [array names before] [array names after]]]] {
  puts [format "  %-22s %5d %5d" $master [expr {[info exists before($master)] ? $before($master) : 0}] \
    [expr {[info exists after($master)] ? $after($master) : 0}]]
}
