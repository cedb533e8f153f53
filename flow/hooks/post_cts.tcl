source $::env(PPP_FLOW)/split_leaves.tcl
source $::env(PPP_FLOW)/sram_clock.tcl
source $::env(PPP_FLOW)/size_clock_tree.tcl
source $::env(PPP_FLOW)/balance_clock_tree.tcl

# The port budgets count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
source $::env(PPP_SDC)

# Hold repair may use the kit's delay cells, which the platform's *xp* pattern bars.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
