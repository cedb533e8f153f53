source $::env(PPP_FLOW)/clusters.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves $net
  }
}

# Each leaf wider than LEAF_SPAN gets a sibling buffer for every further group of its registers. The tree
# builder stops dividing a region of 15 sinks or fewer however far apart they are, so a leaf can run 100 um.
set added 0
foreach net $leaves {
  set buffer [[$net getFirstOutput] getInst]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $points] < 2} {
    continue
  }
  set groups [split_by_span $points [expr {$::env(LEAF_SPAN) * $dbu}] 2]
  if {[llength $groups] < 2} {
    continue
  }

  set input [[$buffer findITerm A] getNet]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set target $buffer
    } else {
      set target [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$index"]
      set split [odb::dbNet_create $block "[$net getName]_split$index"]
      $split setSigType CLOCK
      [$target findITerm A] connect $input
      [$target findITerm Y] connect $split
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $split
      }
      incr added
    }
    $target setLocation {*}[centre_of $group]
    $target setPlacementStatus PLACED
    incr index
  }
  puts "[$net getName]: [llength $points] registers in [llength $groups] leaves"
}
puts "Leaf buffers added: $added"
