set step $::env(POWER_STEP)
set out $::env(POWER_OUT)

read_db $::env(POWER_ODB)

# NETLIST
if { $step eq "netlist" } {
  # Cells without signal pins (fill, decap, tap) have no simulation model.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signal_pins
        }
      }
      if { $signal_pins == 0 } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(POWER_NETLIST)
  exit
}

# LIBRARIES AND CONSTRAINTS
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)

# PARASITICS
if { $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}
report_parasitic_annotation -report_unannotated > $out/unextracted.txt

# CTS dummy loads drive no net and have nothing to extract, so only connected drivers are counted.
set block [ord::get_db_block]
set unextracted 0
set report [open $out/unextracted.txt]
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" || [$iterm getNet] ne "NULL" } {
    incr unextracted
  }
}
close $report
set summary [open $out/parasitics.txt w]
puts $summary "unextracted_drivers $unextracted"
close $summary

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

set probes [open $out/probes.txt w]
foreach port {clk_core clk_ring det_valid} {
  puts $probes "$port [get_property [get_ports $port] activity]"
}
close $probes

# POWER
report_power > $out/power.txt
report_power -digits 6 -format json > $out/power.json
set srams [get_cells -filter "ref_name == fakeregfile_64x64"]
report_power -instances $srams -digits 6 -format json > $out/srams.json

# CELL GROUPS
# Each cell is placed in one group by its Liberty cell and by the clock network that the timer
# propagates, and the groups' sums are checked against report_power in power.py.
array set keys {}
set scene [sta::parse_scene keys]
array set is_register {}
foreach cell [all_registers -cells] {
  set is_register([get_full_name $cell]) 1
}

proc on_clock_net {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      return 1
    }
  }
  return 0
}

set names {clock_tree registers combinational clock_gates clock_other macros physical}
foreach name $names {
  set totals($name) {0 0 0 0}
  set counts($name) 0
}
set unmodelled {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if { [get_property $cell liberty_cell] eq "" } {
    lappend unmodelled $name
    continue
  }
  if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
    set group macros
  } elseif { ![llength [get_pins -quiet -of_objects $cell]] } {
    set group physical
  } elseif { [get_property $cell is_clock_gate] } {
    set group clock_gates
  } elseif { [info exists is_register($name)] } {
    set group registers
  } elseif { [on_clock_net $cell] } {
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      set group clock_tree
    } else {
      set group clock_other
    }
  } else {
    set group combinational
  }
  set power [sta::instance_power $cell $scene]
  set totals($group) [lmap sum $totals($group) value $power { expr { $sum + $value } }]
  incr counts($group)
}

set report [open $out/groups.txt w]
foreach name $names {
  puts $report [format "group %s %d %.9e %.9e %.9e %.9e" $name $counts($name) {*}$totals($name)]
}
puts $report "unmodelled [llength $unmodelled] [lrange $unmodelled 0 4]"

# GATED FLOPS
# A flop is gated when its clock pin traces back through clock buffers and inverters to a
# clock gate's output; the walk stops at a port, a gate or any other driver.
proc clock_origin {pin} {
  global origin_of
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || $net eq "NULL" } {
    return unconnected
  }
  set net_name [get_full_name $net]
  if { [info exists origin_of($net_name)] } {
    return $origin_of($net_name)
  }
  set origin undriven
  if { [llength [get_ports -quiet -of_objects $net]] } {
    set origin port
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if { [get_property $cell is_clock_gate] } {
      set origin gate
    } elseif { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      set origin [clock_origin [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
      set origin "other:[get_property $cell ref_name]"
    }
  }
  set origin_of($net_name) $origin
  return $origin
}

set flops 0
set gated 0
set ungated 0
set odd {}
foreach cell [all_registers -cells -edge_triggered] {
  if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
    continue
  }
  incr flops
  set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
  if { [llength $clock_pins] != 1 } {
    lappend odd "[get_full_name $cell]:[llength $clock_pins]_clock_pins"
    continue
  }
  set origin [clock_origin $clock_pins]
  if { $origin eq "gate" } {
    incr gated
  } elseif { $origin eq "port" } {
    incr ungated
  } else {
    lappend odd "[get_full_name $cell]:$origin"
  }
}
set latches [llength [all_registers -cells -level_sensitive]]
puts $report "flops $flops gated $gated ungated $ungated latches $latches untraced [llength $odd] [lrange $odd 0 4]"

# THRESHOLD VOLTAGE
# The flavour is taken from the name of the Liberty library that holds each cell.
array set flavours {}
set cells 0
set unknown {}
foreach cell [get_cells *] {
  set lib_cell [get_property $cell liberty_cell]
  if { $lib_cell eq "" || [get_property $cell is_memory] || [get_property $cell is_macro]
       || ![llength [get_pins -quiet -of_objects $cell]] } {
    continue
  }
  incr cells
  set library [get_name [$lib_cell liberty_library]]
  if { [regexp {_(SLVT|LVT|RVT|SRAM)_} $library -> flavour] } {
    incr flavours($flavour)
  } else {
    lappend unknown $library
  }
}
set line "cells $cells"
foreach flavour {LVT SLVT RVT SRAM} {
  append line " $flavour [expr { [info exists flavours($flavour)] ? $flavours($flavour) : 0 }]"
}
puts $report "$line unknown [llength [lsort -unique $unknown]] [lrange [lsort -unique $unknown] 0 4]"
close $report
