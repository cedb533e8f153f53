source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc

# CONSTRAINTS
sta::clear_sta
set clk_core_period 1000
set scan_en_held 0
set ::clock_tree_built 1
set common [file join $::env(PPP_CONSTRAINTS) common.tcl]
set stream [open $common]
set text [read $stream]
close $stream
# The ports' driving cell is left out, because write_timing_model would count it into every arc and
# the top drives the ports with its own cells.
set dropped [regsub -all -line {^set_driving_cell .*$} $text "# (port driver left out of the view)" text]
if { $dropped != 1 } {
  error "write_views: expected one set_driving_cell line in $common, found $dropped"
}
eval $text
set_propagated_clock [all_clocks]
# write_timing_model adds the source latency to the model
set_clock_latency -source 0 [all_clocks]

# SPEF_FILE names the parasitics that sign-off extracted from the same layout, so that the view and
# sign-off's timing share their wires; without it the flow's own extraction is read.
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  set spef $::env(SPEF_FILE)
} else {
  set spef $::env(RESULTS_DIR)/$::env(STAGE_DB).spef
}
if { ![file exists $spef] } {
  error "write_views: $spef is missing"
}
read_spef $spef
puts "write_views: parasitics from $spef"

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "write_views: one corner a session, got '$corner'"
}
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner $view
puts "write_views: wrote $view"
