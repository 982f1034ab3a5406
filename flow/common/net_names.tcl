# Sourced by eco.tcl and eco_swaps.tcl on a loaded database.
# An inner net that still carries a port's name would be joined to that port in a written netlist.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    $net rename "[$port getName]_inner"
    utl::info FLW 991 "Renamed the inner net [$port getName]."
  }
}
