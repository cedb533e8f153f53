set block [ord::get_db_block]

# A leaf behind a clock gate has no root, to keep every SRAM off the gated branches.
proc tree_root {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    return ""
  }
  return [tree_root [[[$driver getInst] findITerm A] getNet]]
}

proc drives_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" && [drives_register $net]} {
    lappend leaves $net
  }
}

# SRAM BUFFERS
# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from the same branch as
# the nearest register leaf, so that it sees a leaf's insertion without a leaf's load and wire.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst [lsort -unique [lmap entry $::sram_clock_pins {[[lindex $entry 0] getInst] getName}]] {
  set sram [$block findInst $inst]
  set pins [lmap entry $::sram_clock_pins {
    expr {[[[lindex $entry 0] getInst] getName] eq $inst ? [lindex $entry 0] : [continue]}
  }]
  set root [lindex [lsearch -inline -index 0 $::sram_clock_pins [lindex $pins 0]] 1]
  lassign [[lindex $pins 0] getAvgXY] found x y

  set best ""
  set best_distance 1e30
  foreach net $leaves {
    if {[tree_root $net] ne $root} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root near $inst"
  }
  set branch [[[$best getFirstOutput] getInst] findITerm A]

  set buffer [odb::dbInst_create $block $master "sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$branch getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }

  # West of the pin edge if the pins face west, else east
  set box [$sram getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set bx [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set bx [expr {[$box xMax] + $dbu}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on sram_clkbuf_%d, driven from %s" $inst [llength $pins] $index [[$branch getNet] getName]]
  incr index
}
