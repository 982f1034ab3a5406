# INPUTS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "flat: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts stderr "flat: missing file $path"
    exit 1
  }
  return $path
}

proc step {name} {
  puts [format "flat: %-12s %6.0f s" $name [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

set design [setting FLAT_DESIGN]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out_dir [setting FLAT_OUT]
set netlists [lmap path [setting FLAT_NETLISTS] { need_file $path }]
set sdc_file [need_file [setting FLAT_SDC]]
set design_spef [need_file [setting FLAT_SPEF]]

# Blocks read from their own SPEF, once for each copy. Empty for a partition timed alone.
set block_spef ""
set block_instances {}
if {[info exists ::env(FLAT_BLOCK_INSTANCES)] && $::env(FLAT_BLOCK_INSTANCES) ne ""} {
  set block_instances $::env(FLAT_BLOCK_INSTANCES)
  set block_spef [need_file [setting FLAT_BLOCK_SPEF]]
}

file mkdir $out_dir

# LIBRARIES
# One corner a session, because with two loaded a generated clock's latency mixes them.
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
}

# The memories have a typical view only. Both SDCs give them the doubled derate.
foreach macro {fakeram_256x128 fakeram_32x46 fakeregfile_64x64} {
  lappend cell_libs $lib_dir/$macro.lib
}

set start [clock milliseconds]
suppress_msg 1212
foreach lib $cell_libs {
  read_liberty [need_file $lib]
}

step libraries

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

step netlists

# PARASITICS
# ASAP7 has one extraction rule set, so both corners read the same SPEF.
read_spef $design_spef
foreach instance $block_instances {
  read_spef -path $instance $block_spef
}

step parasitics

# CONSTRAINTS
# The SDC propagates the clocks and takes the port budgets from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file

# Further constraints for a diagnostic run only, such as a case analysis that hides one known failure.
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc [need_file $::env(FLAT_EXTRA_SDC)]
}

# A SPEF whose names miss the netlist leaves nets without parasitics and the slack too good. Drivers that
# have no load (dummy clock loads, unused memory outputs) are left out of the count.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set unannotated 0
set annotation [open $out_dir/annotation.rpt]
foreach line [split [read $annotation] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    incr unannotated
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      incr unannotated
      break
    }
  }
}
close $annotation

step constraints

# SLACK
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt
report_check_types -violators -max_slew -max_capacitance > $out_dir/electrical.rpt

# Paths across a partition boundary, which neither level's sign-off sees with both levels' wires.
set boundary_setup ""
set boundary_hold ""
set boundary_pins {}
foreach instance $block_instances {
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] ne "clk"} {
      lappend boundary_pins $pin
    }
  }
}
if {$boundary_pins ne ""} {
  report_checks -path_delay max -through $boundary_pins -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/boundary_setup.rpt
  report_checks -path_delay min -through $boundary_pins -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/boundary_hold.rpt
  set boundary_setup [get_property [find_timing_paths -path_delay max -through $boundary_pins] slack]
  set boundary_hold [get_property [find_timing_paths -path_delay min -through $boundary_pins] slack]
}
report_tns -digits 1 > $out_dir/tns.rpt

# Paths from chosen input ports, for a diagnostic run that times a port which the sign-off modes hold.
set from_setup ""
set from_hold ""
if {[info exists ::env(FLAT_FROM_PORTS)] && $::env(FLAT_FROM_PORTS) ne ""} {
  set from_ports [get_ports $::env(FLAT_FROM_PORTS)]
  report_checks -path_delay max -from $from_ports -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/from_setup.rpt
  report_checks -path_delay min -from $from_ports -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/from_hold.rpt
  # Each search frees the paths of the one before, so read the slack at once.
  foreach {delay name} {max from_setup min from_hold} {
    set paths [find_timing_paths -path_delay $delay -from $from_ports]
    if {[llength $paths] == 0} {
      puts "flat FAIL: no timed path from $::env(FLAT_FROM_PORTS)"
      exit 1
    }
    set $name [get_property [lindex $paths 0] slack]
  }
  puts "flat $design $mode: from $::env(FLAT_FROM_PORTS) setup [format %.1f $from_setup] ps, hold [format %.1f $from_hold] ps"
}

check_setup -verbose > $out_dir/check_setup.rpt

step slack

# CLOCK SINKS
# Rising-edge arrival, early and late, at every register clock pin and every memory clock pin. The write clocks
# of the register files have no clock-to-output arc, so all_registers leaves them out.
set sink_clock [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sink_clock [get_full_name $pin] [get_name $clock]
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] && ![dict exists $sink_clock [get_full_name $pin]]} {
      dict set sink_clock [get_full_name $pin] clk
    }
  }
}

set sinks [open $out_dir/clock_sinks.tsv w]
puts $sinks "clock\tpin\tcell\tearly_ps\tlate_ps"
set sink_count 0
dict for {name clock_name} $sink_clock {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $sinks [format "%s\t%s\t%s\t%s\t%s" $clock_name $name $cell $early $late]
  incr sink_count
}
close $sinks

step sinks

# PARTITION CLOCK PINS
# The arrival at the partition's clock pin is taken at the loads of its clock net just inside the pin.
set pins [open $out_dir/block_clock_pins.tsv w]
puts $pins "instance\tload\tearly_ps\tlate_ps"
foreach instance $block_instances {
  foreach load [get_pins -of_objects [get_nets $instance/clk]] {
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
    puts $pins [format "%s\t%s\t%.1f\t%.1f" $instance [get_full_name $load] \
      [get_property $load arrival_min_rise] [get_property $load arrival_max_rise]]
  }
}
close $pins

step partition

# SUMMARY
set summary [open $out_dir/summary.tsv w]
set from_names ""
if {$from_setup ne ""} {
  set from_names $::env(FLAT_FROM_PORTS)
}
puts $summary "design\tmode\tcorner\tsetup_ps\thold_ps\tsinks\tunannotated\tboundary_setup_ps\tboundary_hold_ps\tfrom_ports\tfrom_setup_ps\tfrom_hold_ps"
puts $summary [format "%s\t%s\t%s\t%.1f\t%.1f\t%d\t%d\t%s\t%s\t%s\t%s\t%s" $design $mode $corner_tag $setup_slack $hold_slack \
  $sink_count $unannotated $boundary_setup $boundary_hold $from_names $from_setup $from_hold]
close $summary

puts "flat $design $mode $corner_tag: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps,\
 $sink_count clock sinks, $unannotated loaded nets without parasitics"
