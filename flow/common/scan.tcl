# FLOP REPLACEMENT
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. D, CLK and QN keep their nets, SE
# takes the scan enable port and SI stays open until the chains are stitched after placement.
proc scan_replace_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
      set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
      foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      [$scan_inst findITerm SE] connect $enable_net
      odb::dbInst_destroy $inst
      $scan_inst rename $name
      incr replaced
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      utl::error FLW 910 "$name is a [$master getName], which has no scan equivalent."
    }
  }
  utl::info FLW 911 "Replaced $replaced flops by scan flops."
  return $replaced
}

# CHAIN STITCHING
# Flops are cut into vertical stripes of equal count, one a chain. Each chain climbs the west half of its
# stripe and comes back down the east half, so both ends lie near the spine edge. SDFH has only QN, so every
# stage inverts.
proc scan_stitch_chains {chain_count in_port out_port} {
  set block [ord::get_db_block]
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
    utl::error FLW 912 "Only $total scan flops for $chain_count chains."
  }

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

    set previous [[$block findBTerm "${in_port}\[$chain\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }
    scan_drive_port "${out_port}\[$chain\]" $previous
    lappend lengths [llength $order]
  }
  utl::info FLW 913 "Stitched $total scan flops into $chain_count chains of [join $lengths {, }]."
  return $lengths
}

# The RTL ties the scan outputs low. The tie and its buffers are removed, and a buffer next to the chain's
# last flop drives the port.
proc scan_drive_port {port_name chain_end} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      scan_remove_dead_driver [$term getInst]
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${port_name}_scan_buffer"]
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $port_net
  foreach term [$chain_end getITerms] {
    if {[$term isOutputSignal]} {
      $buffer setLocation {*}[[$term getInst] getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
}

proc scan_remove_dead_driver {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $inst

  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        scan_remove_dead_driver $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

# SCAN ENABLE TREE
# Both modes hold the scan enable by case analysis, so design repair never buffers its net. Its loads are
# halved across the longer side of their box until each group is small enough for one buffer at its centre.
# The buffers are grouped again the same way, level by level, until one root at the port drives few enough.
proc scan_enable_tree {port_name leaf_size branch_size} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set sinks {}
  foreach term [$port_net getITerms] {
    lassign [$term getAvgXY] found x y
    lappend sinks [list $term $x $y]
  }

  set level 1
  set inputs [scan_buffer_groups [scan_split $sinks $leaf_size] BUFx4_ASAP7_75t_R scan_enable_1]
  set counts [llength $inputs]
  while {[llength $inputs] > $branch_size} {
    incr level
    set inputs [scan_buffer_groups [scan_split $inputs $branch_size] BUFx8_ASAP7_75t_R scan_enable_$level]
    lappend counts [llength $inputs]
  }
  set root [lindex [scan_buffer_groups [list $inputs] BUFx12_ASAP7_75t_R scan_enable_root] 0 0]
  $root connect $port_net
  lassign [$bterm getFirstPinLocation] found port_x port_y
  [$root getInst] setLocation $port_x $port_y

  utl::info FLW 914 "Buffered $port_name to [llength $sinks] pins through [join [lreverse $counts] {, }] buffers\
    per level under one root."
}

proc scan_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_split [lrange $sorted $half end] $limit]]
}

# Each group of {term x y} moves onto a new net behind a buffer at its centre. Returns the buffers' inputs.
proc scan_buffer_groups {groups master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  foreach group $groups {
    set count [llength $inputs]
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    set net [odb::dbNet_create $block ${prefix}_${count}_net]
    foreach item $group {
      set term [lindex $item 0]
      $term disconnect
      $term connect $net
    }
    [$buffer findITerm Y] connect $net
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}
