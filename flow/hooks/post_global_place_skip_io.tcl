source $::env(PPP_FLOW)/scan_stitch.tcl

source $::env(PPP_FLOW)/timing_checks.tcl
check_constraints "after stitching"
