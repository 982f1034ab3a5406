source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The kit has one extraction corner, so both timing corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

set report [open $::env(REPORTS_DIR)/routed_clock.rpt w]

# FLOP LATENCY
lassign [::clock_arrival::measure clk] clock_name register_pins means
puts $report [format "%-8s %10s %10s %10s %10s" corner "mean ps" "min ps" "max ps" "skew ps"]
foreach corner [dict keys $means] {
  set values {}
  dict for {pin corners} $register_pins {
    lappend values [expr {1e12 * [dict get $corners $corner]}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner [expr {1e12 * [dict get $means $corner]}] \
    $low $high [expr {$high - $low}]]
}

# MEMORY CLOCK PINS
# The memories sit on the copies of leaf buffers named clock_macro_N, so their pins are found from those nets.
puts $report ""
puts $report [format "%-48s %-8s %10s %10s" "memory clock pin" corner "ps" "from mean"]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![string match clock_macro_* [$net getName]]} {
      continue
    }
    set name [$inst getName]/[[$term getMTerm] getName]
    set pin [sta::find_pin $name]
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
      puts $report [format "%-48s %-8s %10.1f %10.1f" $name $corner [expr {1e12 * $time}] \
        [expr {1e12 * ($time - [dict get $means $corner])}]]
    }
  }
}

# HOLD BUFFERS AND THRESHOLD VOLTAGES
# Fill, tap and edge cells are left out of the cell count and area.
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts $report ""
puts $report [format "logic cells %d, area %.1f um2" $cells $area]
puts $report [format "hold buffers %d, area %.1f um2, %.2f%% of cell area" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $area}]]
puts $report [format "SLVT cells %d, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]

# SCAN ENABLE TREE
# Both modes hold scan_en, so its tree is timed here with the case analysis taken off.
unset_case_analysis [get_ports scan_en]
set worst_slew 0
foreach pin [get_pins -of_objects [get_nets scan_enable_1_*]] {
  if {[get_property $pin direction] eq "input"} {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
}
puts $report [format "\nscan_en tree: worst SE slew %.1f ps over both corners" $worst_slew]
close $report

set report_file $::env(REPORTS_DIR)/routed_clock.rpt
foreach corner {slow fast} {
  report_checks -from [get_ports scan_en] -unconstrained -path_delay max -corner $corner -fields {slew fanout} \
    -format end >> $report_file
}
report_checks -from [get_ports scan_en] -unconstrained -path_delay max -corner slow -fields {slew fanout} \
  -digits 1 >> $report_file
puts [exec cat $report_file]
