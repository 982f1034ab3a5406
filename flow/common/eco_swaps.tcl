# Makes a repair round's threshold-voltage swaps on the source database, when the round changed no net
# (eco.tcl lists them in 6_0_swaps.txt). Here no router tracks the database, so every wire stays; the
# round's own database, whose swapped cells lost their nets' wires, is replaced by this one. A round that
# changed nets wrote no list, and its own database stands.
source $::env(SCRIPTS_DIR)/load.tcl
set swap_file $::env(RESULTS_DIR)/6_0_swaps.txt
if {![file exists $swap_file]} {
  utl::info FLW 994 "The round rerouted nets and wrote no swap list: its own database stands."
  return
}
read_db $::env(ECO_SOURCE)/6_final.odb
source [file join [file dirname [info script]] net_names.tcl]
set db [ord::get_db]

proc wire_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wires_before [wire_count $block]

set in [open $swap_file]
set lines [split [string trim [read $in]] "\n"]
close $in
set swapped 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    utl::error FLW 995 "Unparsed line in $swap_file: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 996 "No instance $name or master $master_name in the source database."
  }
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} old_cell
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} new_cell
  if {$old_cell ne $new_cell} {
    utl::error FLW 997 "$name: [[$inst getMaster] getName] to $master_name is not a threshold-voltage swap."
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 998 "swapMaster failed on $name."
  }
  incr swapped
}
set wires_after [wire_count $block]
if {$wires_after != $wires_before} {
  utl::error FLW 989 "Signal wires went from $wires_before to $wires_after in the swaps."
}
utl::info FLW 988 "$swapped swaps made on the source database; $wires_after nets keep their wires."

global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
