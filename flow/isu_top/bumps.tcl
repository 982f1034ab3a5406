# BUMP ARRAY
# Flip-chip bumps stand over every M9 stripe pair that lies a multiple of half the column pitch from the first,
# alternating VDD and VSS from one such pair to the next, so each rail has a bump every column_pitch across and
# every row_pitch up the die, with the other rail's rows half a row pitch away. Every bump feeds the M9 stripe
# of its own net at points spread under its pad. The feed points are written as the [power] sources of the
# sign-off configuration.
set column_pitch $::env(BUMP_COLUMN_PITCH)
set row_pitch $::env(BUMP_ROW_PITCH)
set pad $::env(BUMP_PAD)
set points_per_pad 5

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# M9 STRIPES
set stripes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $net]
    }
  }
}
set stripes [lsort -real -index 0 $stripes]

# A pair is a VDD and a VSS stripe side by side. A stripe whose neighbour is cut off at the die edge is left out.
set pairs {}
for {set index 0} {$index < [llength $stripes] - 1} {incr index} {
  lassign [lindex $stripes $index] first_x first_net
  lassign [lindex $stripes [expr {$index + 1}]] second_x second_net
  if {$first_net ne $second_net && $second_x - $first_x < 5.0} {
    lappend pairs [list [lindex $stripes $index] [lindex $stripes [expr {$index + 1}]]]
    incr index
  }
}
if {[llength $pairs] < 2} {
  utl::error FLW 980 "Expected M9 stripes in VDD and VSS pairs, found [llength $pairs] pairs."
}

# PADS
# A pair's pad is centred between its two stripes and must lie inside the die. The rows are centred on the die.
set first_row [expr {($die_height - int(($die_height - $pad) / $row_pitch) * $row_pitch) / 2}]
set sources [dict create VDD {} VSS {}]
set counts [dict create VDD 0 VSS 0]
set pair_pitch [expr {[lindex $pairs 1 0 0] - [lindex $pairs 0 0 0]}]
set pair_step [expr {max(1, round($column_pitch / 2 / $pair_pitch))}]
set column 0
set pair -1
foreach pair_stripes $pairs {
  lassign $pair_stripes first second
  incr pair
  set middle [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
  if {$middle - $pad / 2 < 0 || $middle + $pad / 2 > $die_width || $pair % $pair_step != 0} {
    continue
  }
  set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  set stripe_x [expr {[lindex $first 1] eq $net ? [lindex $first 0] : [lindex $second 0]}]
  set row_offset [expr {$column % 2 == 0 ? 0 : $row_pitch / 2}]
  for {set centre_y [expr {$first_row + $row_offset}]} {$centre_y + $pad / 2 <= $die_height} \
      {set centre_y [expr {$centre_y + $row_pitch}]} {
    set points {}
    for {set point 0} {$point < $points_per_pad} {incr point} {
      set y [expr {$centre_y - $pad / 2 + $pad * ($point + 0.5) / $points_per_pad}]
      lappend points [format {["M9", %.3f, %.3f]} $stripe_x $y]
    }
    dict lappend sources $net [join $points ", "]
    dict incr counts $net
  }
  incr column
}

# TOML
set handle [open $::env(BUMP_FILE) w]
puts $handle "# Written by flow/isu_top/bumps.tcl: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS bumps,\
$pad um pads, each rail at $column_pitch um across and $row_pitch um up."
foreach net {VDD VSS} {
  puts $handle "sources.$net = \["
  puts $handle "  [join [dict get $sources $net] ",\n  "],"
  puts $handle "\]"
}
close $handle
utl::info FLW 981 "[dict get $counts VDD] VDD and [dict get $counts VSS] VSS bumps written to $::env(BUMP_FILE)."
