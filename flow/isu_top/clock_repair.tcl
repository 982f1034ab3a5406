source $::env(PROJECT_HOME)/flow/common/checks.tcl

# PORT BUDGETS AGAINST THE TREE
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Flat latency from the clk port: spine registers as timed, partition flops as the arrival at the partition pin
# plus the earliest and latest clock tree path of the partition's view at that corner.
proc partition_tree_paths {corner} {
  set handle [open $::env(PARTITION_VIEWS)/isu_subcore_$corner.lib]
  set text [read $handle]
  close $handle
  set paths {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 973 "No $side clock tree path in the $corner view of isu_subcore."
    }
    lappend paths $value
  }
  return $paths
}

proc clock_tree_report {file} {
  set report [open $file w]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  puts $report [format "%-26s %-6s %8s %8s %8s %8s" sinks corner count "min ps" "mean ps" "max ps"]
  set flat {}
  foreach clock [dict keys $latencies] {
    set by_corner {}
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner time} $corners {
        dict lappend by_corner $corner [expr {1e12 * $time}]
      }
    }
    dict for {corner values} $by_corner {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-26s %-6s %8d %8.1f %8.1f %8.1f" "spine $clock registers" $corner [llength $values] \
        $low $mean $high]
      dict lappend flat $corner $low $high
    }
  }
  foreach name {u_subcore0 u_subcore1 u_subcore2 u_subcore3} {
    set pin [sta::find_pin $name/clk]
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
      lassign [partition_tree_paths $corner] inner_min inner_max
      set arrival [expr {1e12 * $time}]
      puts $report [format "%-26s %-6s %8s %8.1f %8s %8.1f" "$name pin, flops" $corner $arrival \
        [expr {$arrival + $inner_min}] "" [expr {$arrival + $inner_max}]]
      dict lappend flat $corner [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]
    }
  }
  dict for {corner values} $flat {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "flat %-6s insertion %.1f ps, skew %.1f ps" $corner $high [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file]
}

# BALANCE
# The partition flops sit at the pin arrival plus the middle of the view's clock tree paths. The spine and
# AXI4-Lite roots are delayed one buffer at a time until their registers' mean reaches that at SS, and the
# partition trunk is delayed instead if the spine starts out later. The AXI4-Lite delay goes after the gate.
proc mean_latency {clock corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [dict get $corners $corner]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc partition_flop_mean {corner} {
  set total 0
  foreach name {u_subcore0 u_subcore1 u_subcore2 u_subcore3} {
    set pin [sta::find_pin $name/clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
    set total [expr {$total + 1e12 * $arrival + [tcl::mathop::+ {*}[partition_tree_paths $corner]] / 2}]
  }
  return [expr {$total / 4}]
}

set ::delay_count 0
proc delay_root {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      lappend loads $term
    }
  }
  set name clock_delay_$::delay_count
  incr ::delay_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return "${name}_net"
}

proc balance_root {net_name clock target} {
  set added 0
  set step 20.0
  set mean [mean_latency $clock slow]
  while {$mean < $target - $step / 2} {
    if {$added == 40} {
      utl::error FLW 974 "$net_name still short of $target ps after 40 delay buffers."
    }
    set net_name [delay_root $net_name]
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_latency $clock slow]
    set step [expr {$mean - $previous}]
    incr added
  }
  utl::info FLW 975 "$added delay buffers on the $clock root: mean [format %.1f $mean] ps against\
[format %.1f $target] ps at SS."
}

set trunk_added 0
while {[mean_latency clk slow] > [partition_flop_mean slow] + $::env(CLOCK_BALANCE_PS)} {
  delay_root clock_trunk_middle_net
  estimate_parasitics -placement
  incr trunk_added
}
utl::info FLW 976 "$trunk_added delay buffers on the partition trunk."
set target [partition_flop_mean slow]
balance_root clk_spine clk $target

# The gate's own clock must come late enough for the setup of its enables, since scan_en arrives 555 ps after
# the mean. Its root is delayed until both enables meet, and the rest of the AXI4-Lite delay goes after it.
set gate_net clk_axi_gate
set gate_added 0
while {1} {
  set worst [tcl::mathfunc::min {*}[lmap pin {SE ENA} {
    get_property [get_pins u_axi_clock.u_axi_clock_gate.u_icg/$pin] slack_max
  }]]
  if {$worst >= $::env(CLOCK_BALANCE_PS)} {
    break
  }
  if {$gate_added == 20} {
    utl::error FLW 978 "The clock gate's enables still miss by $worst ps after 20 delay buffers."
  }
  set gate_net [delay_root $gate_net]
  estimate_parasitics -placement
  incr gate_added
}
utl::info FLW 979 "$gate_added delay buffers ahead of the clock gate, enable slack [format %.1f $worst] ps."
balance_root axi_clk axi_clk $target
detailed_placement

# The port budgets count from the new mean arrival, and the reset bound from the new axi_clk mean.
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

clock_tree_report $::env(REPORTS_DIR)/clock_tree_built.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP AND HOLD
# The functional SDC leaves scan_en free, so this repair also covers the scan paths that shift mode times.
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK TREE REPORT
clock_tree_report $::env(REPORTS_DIR)/clock_tree.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
