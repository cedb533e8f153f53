# scan_replace crashes on ASAP7, so the scan flops are swapped in by odb.
source $::env(PPP_FLOW)/scan_swap.tcl

# The swap makes new flops, and the exceptions that named the old ones are left pointing
# at nothing (a bare -from or -to). The constraints are therefore read afresh.
sta::clear_sta
source $::env(PPP_SDC)

source $::env(PPP_FLOW)/timing_checks.tcl
check_constraints "after the scan swap"
