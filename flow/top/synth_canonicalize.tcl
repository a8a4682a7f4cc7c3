# TILE PARAMETERS
# The black-boxed mac_tile instances carry the RTL's parameters, which OpenROAD's netlist
# reader can't parse. The top instantiates the tile with no override, so they are dropped.
set dump [tee -q -s result.string dump t:mac_tile]
set unset_args {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  if {[lsearch -exact $unset_args $name] < 0} {
    lappend unset_args -unset $name
  }
}
if {[llength $unset_args]} {
  setparam {*}$unset_args t:mac_tile
}
