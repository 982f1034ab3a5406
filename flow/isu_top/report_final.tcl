source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_HOME)/flow/isu_top/clock_report.tcl
load_design 6_final.odb 6_final.sdc

# PARASITICS
# The extracted SPEF is read for each corner, since one read leaves the fast corner on slow parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# TIMING
set report $::env(REPORTS_DIR)/final_figures.rpt
clock_tree_report $::env(REPORTS_DIR)/final_clock_tree.rpt
foreach corner {slow fast} {
  puts "$corner corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -digits 1

# CELLS
# Spine cells are the standard cells outside the partitions, without fill and taps. Hold buffers are those
# that timing repair named hold*.
set cells 0
set area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set clock_cells 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match clk* [$inst getName]] || [string match clock_* [$inst getName]]} {
    incr clock_cells
  }
}
set handle [open $report w]
puts $handle [format "spine cells %d, %.1f um2" $cells $area]
puts $handle [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $handle [format "hold buffers %d, %.1f um2, %.1f%% of the spine cell area" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / $area}]]
puts $handle [format "clock tree cells %d" $clock_cells]
close $handle
puts [exec cat $report]
