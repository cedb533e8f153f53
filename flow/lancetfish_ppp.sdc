set clk_core_period 1000
# scan_en is left free, because held at 1 it would stop every clock gate in OpenSTA and the shift
# paths behind the gates would get no hold repair.
set scan_en_held ""
source $::env(PPP_CONSTRAINTS)/common.tcl
