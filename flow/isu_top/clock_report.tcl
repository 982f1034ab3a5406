# FLAT CLOCK LATENCY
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

