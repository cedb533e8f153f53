source $::env(PPP_FLOW)/clone_gates.tcl
