# POST_FLOORPLAN_TCL: swaps every DFFHQN for the SDFH of its size and Vt, ties SE to the port $::env(SCAN_ENABLE_PORT) (default scan_en) and loops SI to the flop's own QN until scan_stitch.tcl builds the chains.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_name scan_en
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
  set enable_name $::env(SCAN_ENABLE_PORT)
}
set enable_port [$block findBTerm $enable_name]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 911 "Scan enable port $enable_name is missing or unconnected."
}
set enable_net [$enable_port getNet]

# SWAP
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> size vt]} {
    if {[string match DFF* $master_name]} {
      lappend skipped $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "No scan twin for $master_name."
  }
  # swapMaster refuses masters with more pins, so the flop is rebuilt under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 913 "$name has no net on $pin."
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

if {[llength $skipped]} {
  utl::warn FLW 915 "Flops left without scan: [lsort -unique $skipped]"
}
utl::info FLW 916 "Swapped $swapped flops to SDFH."
