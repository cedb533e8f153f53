set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_en has no net to drive the scan enables"
}

# SWAP PLAIN FLOPS
# SI stays on D, so that the flop shifts its own data until scan_stitch.tcl links the chains.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavour] } {
    set scan_master [$db findMaster SDFH${drive}_$flavour]
    if { $scan_master == "NULL" } {
      error "no scan flop SDFH${drive}_$flavour for [$inst getName]"
    }
    # swapMaster refuses a master with more pins, so the flop is made anew under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master_name] } {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}

if { [llength $unscanned] } {
  error "registers without a scan flop of their kind: [join [lrange $unscanned 0 9] {, }]"
}
puts "scan_swap: $swapped flops swapped to SDFH"
