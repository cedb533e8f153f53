set clk_core_period 1000
set scan_en_held 0
source [file join [file dirname [info script]] common.tcl]
