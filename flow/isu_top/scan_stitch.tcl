source $::env(PROJECT_HOME)/flow/common/checks.tcl

# SPINE SCAN SEGMENTS
# Top chain k enters at scan_in[k] and runs through chain k of u_subcore0 to u_subcore3, as the RTL links them,
# then through the k-th of eight west-to-east stripes of spine flops to scan_out[k]. The segment goes last so
# that no partition input is rewired, and the partitions keep the inputs that the equivalence check compares.
# Each stripe is walked in columns about 5 um wide, up one and down the next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set column_width [expr {5 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 960 "Only $total spine scan flops for $chain_count chains."
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set stripe_left [lindex $stripe 0 1]
  set order {}
  set columns [dict create]
  foreach entry $stripe {
    dict lappend columns [expr {([lindex $entry 1] - $stripe_left) / $column_width}] $entry
  }
  foreach column [lsort -integer [dict keys $columns]] {
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -index 2 [dict get $columns $column]]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 [dict get $columns $column]]
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set previous [$port getNet]
  $port disconnect
  # The net keeps the port's name once the port leaves it, which a written netlist would join to the port again.
  $previous rename "u_subcore3_scan_out_$chain"
  # New nets take plain names, since the SPEF writer leaves brackets in a net name unescaped and sta then
  # reads it as another net.
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_out_${chain}_q$position"]
      $output connect $previous
    }
    incr position
  }
  $port connect $previous
  lappend lengths [llength $order]
}
utl::info FLW 961 "Stitched $total spine scan flops into $chain_count segments of [join $lengths {, }] behind u_subcore3."
check_timing_setup "stitched netlist"
