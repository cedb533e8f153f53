set clk_core_period 10000
set scan_en_held 1
source [file join [file dirname [info script]] common.tcl]
