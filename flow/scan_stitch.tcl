set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set stripe_width [expr { 4.0 * $dbu }]

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if { $input != "NULL" } {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A net that feeds nothing, with the ties and buffers that drove only it
proc remove_dead_driver {net} {
  while { $net != "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      set driver $iterm
    }
    if { [llength [$net getBTerms]] } {
      return
    }
    set next "NULL"
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      if { ![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]] } {
        error "[$net getName] is driven by [$inst getName], which is not a tie or buffer"
      }
      set input [$inst findITerm A]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# FLOPS BY CLOCK
# A synchronizer's stages stay together and in order, so that its first stage never ends a chain.
set units {clk_core {} clk_ring {}}
set synchronizers {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if { ![dict exists $units $clock] } {
    error "scan flop [$inst getName] is clocked from '$clock', not clk_core or clk_ring"
  }
  set plain [string map {\\ ""} [$inst getName]]
  if { [regexp {^(.*sync[^.]*)\.stage\[(\d+)\]} $plain -> owner stage] } {
    dict set synchronizers $clock $owner $stage $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y [list $inst]]
}
dict for {clock owners} $synchronizers {
  dict for {owner stages} $owners {
    set flops {}
    foreach stage [lsort -integer [dict keys $stages]] {
      lappend flops [dict get $stages $stage]
    }
    lassign [[lindex $flops 0] getLocation] x y
    dict lappend units $clock [list $x $y $flops]
  }
}

# ORDER BY LOCATION
# Each chain takes a band of the core from west to east and snakes through it in stripes,
# an even number of them, so that it starts and ends at the south edge with its ports.
proc snake {units stripe_width} {
  set units [lsort -integer -index 0 $units]
  set stripes [expr { max(2, 2 * round(([lindex $units end 0] - [lindex $units 0 0]) / (2.0 * $stripe_width))) }]
  set per_stripe [expr { double([llength $units]) / $stripes }]
  set order {}
  for {set i 0} {$i < $stripes} {incr i} {
    set stripe [lrange $units [expr { round($i * $per_stripe) }] [expr { round(($i + 1) * $per_stripe) - 1 }]]
    set direction [expr { $i % 2 ? "-decreasing" : "-increasing" }]
    lappend order {*}[lsort -integer -index 1 $direction $stripe]
  }
  return $order
}

# Split units into bands of near-equal flop counts, west to east.
proc bands {units count} {
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set result {}
  set band {}
  set filled 0
  set done 0
  foreach unit $units {
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
    if { [llength $result] < $count - 1 && $filled >= round(($done + 1) * double($total) / $count) } {
      lappend result $band
      set band {}
      incr done
    }
  }
  lappend result $band
  return $result
}

set chains {}
foreach band [bands [dict get $units clk_core] $core_chains] {
  lappend chains [list clk_core [snake $band $stripe_width]]
}
lappend chains [list clk_ring [snake [dict get $units clk_ring] $stripe_width]]

# STITCH
# SDFHx1 has only QN, so every chain inverts at each flop; the tester's patterns allow for it.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 2]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # The RTL ties scan_out low: that tie and any buffer behind it go.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out connect $previous
  remove_dead_driver $tied

  puts $listing "chain $index $clock [llength $flops]"
  foreach flop $flops {
    puts $listing [string map {\\ ""} [$flop getName]]
  }
  puts "scan_stitch: scan_in\[$index\] -> scan_out\[$index\], $clock, [llength $flops] flops"
  incr index
}
close $listing
