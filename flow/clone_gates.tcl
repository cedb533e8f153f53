source $::env(PPP_FLOW)/clusters.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Each group of a gate's registers gets the gate or a clone of it at its centre, to keep every gate
# among the flops that it drives and its tree short.
set clones 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set groups [split_by_span $points [expr {$::env(GATE_SPAN) * $dbu}] 8]

  set index 0
  foreach group $groups {
    if {$index == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$target findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr clones
    }
    $target setLocation {*}[centre_of $group]
    $target setPlacementStatus PLACED
    incr index
  }
  if {[llength $groups] > 1} {
    puts "[$gate getName]: [llength $points] registers in [llength $groups] groups"
  }
}
puts "Clock gates cloned: $clones new gates"
