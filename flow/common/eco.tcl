source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]

# PARASITICS
# Repair reads the routed database's extraction, once for each corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1

# MODE
# A round in shift mode frees scan_en again, as the flow's shift hold repair does: OpenSTA passes no edge
# through the clock gate while its test enable is held at 1, and the AXI4-Lite registers would go untimed.
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"} {
  source $::env(SHIFT_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
} else {
  source $::env(FUNC_SDC_FILE)
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# NET NAMES
source [file join [file dirname [info script]] net_names.tcl]
set block [ord::get_db_block]

# STATE BEFORE THE EDITS
# Fill goes first, so that the cells locked below leave its sites free.
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]
  }]]
}
set wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
set locations [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# REPAIR
# The flow's layer range is set again, so that no repaired net leaves the level's own layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# A level can narrow the repair's moves (ECO_REPAIR_ARGS).
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}]
repair_timing -setup_margin $setup_margin -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_args
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells may move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or one of its cells moved or was resized. A swap to another
# threshold voltage keeps the wires: ASAP7's three libraries draw every cell alike but for the implant layer.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} cell
  return $cell
}
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]
  }]]
  set moved 0
  foreach term [$net getITerms] {
    set inst_name [[$term getInst] getName]
    if {[dict exists $locations $inst_name] && ([dict get $locations $inst_name] ne [[$term getInst] getLocation]
        || [footprint [dict get $masters $inst_name]] ne [footprint [[[$term getInst] getMaster] getName]])} {
      set moved 1
    }
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $terms || $moved} {
    lappend changed $net
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 990 "[llength $changed] nets to route again."

# The repair's threshold-voltage swaps, made while the global router tracks the round, remove the wires of
# every net on the swapped cell, although no pin moved (r22). Those nets are counted here.
set lost 0
foreach net [$block getNets] {
  if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL" && [lsearch -exact $changed $net] < 0} {
    incr lost
  }
}
utl::info FLW 992 "$lost nets lost their wires in the repair without a change of pins or places."

# A round that changed no net keeps every wire: its swaps are listed, and eco_swaps.tcl makes them on the
# source database in a session of its own, where no router tracks the change.
set swap_file $::env(RESULTS_DIR)/6_0_swaps.txt
file delete -force $swap_file
if {[llength $changed] == 0} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend swaps "$name [[$inst getMaster] getName]"
    }
  }
  set out [open $swap_file w]
  puts $out [join $swaps "\n"]
  close $out
  utl::info FLW 993 "[llength $swaps] threshold-voltage swaps listed for the source database."
}

# A round that changed no net leaves the routing alone. In r20 the router's first pass on the routed
# database reported 337 to 448 violations whatever the round had changed, and its second pass stopped with
# DRT-1231. The global router's incremental end is skipped too, because it removes the wires of every net
# on a cell whose master was swapped, even for a threshold-voltage swap (r21).
if {[llength $changed] > 0} {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
