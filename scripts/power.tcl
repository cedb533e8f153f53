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
