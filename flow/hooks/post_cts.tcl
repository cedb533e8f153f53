source $::env(PPP_FLOW)/split_leaves.tcl
source $::env(PPP_FLOW)/sram_clock.tcl

# The port budgets count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
source $::env(PPP_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
