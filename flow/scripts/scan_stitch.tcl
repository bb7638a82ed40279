# SCAN STITCH
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {[info exists ::env(RESULTS_DIR)]} {
  set output_dir $::env(RESULTS_DIR)
} else {
  set output_dir .
}

# NET TRACING
proc scan_plain_name {name} {
  return [string map {\\ "" / .} $name]
}

proc scan_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_has_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# Follows a clock pin back through buffers, inverters and clock gates to the test mux that roots its
# tree in shift mode. Returns the tree and whether the clock arrives inverted.
proc scan_clock_tree {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return [list "port:[[lindex [$net getBTerms] 0] getName]" $inverted]
      }
      return [list undriven $inverted]
    }
    set inst [$driver getInst]
    set name [scan_plain_name [$inst getName]]
    set master [[$inst getMaster] getName]
    foreach {tree pattern} {
      core {^u_clock_switch\.u_root_mux\.}
      full {^u_clock_switch\.u_full_mux\.}
      eco  {^u_clock_switch\.u_eco_mux\.}
      rf   {^u_rf_clock_mux\.}
      ring {^u_ring_clock_mux\.}
    } {
      if {[regexp $pattern $name]} {
        return [list $tree $inverted]
      }
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "cell:$name" $inverted]
    }
  }
  return [list "too deep" $inverted]
}

# Follows a net back through buffers and inverter pairs to the input port that drives it, if any.
proc scan_source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [$bterm getName]}]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Removes a net that lost its last load, and the tie cell that drove it.
proc scan_drop_tie {block net} {
  if {$net eq "NULL" || [scan_has_sinks $net]} {
    return 0
  }
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^TIE} [[$inst getMaster] getName]]} {
      return 0
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  return 1
}

# A spare flop is named spare_*, has clock, scan enable, scan input and data on tie cells and its
# output open. It stays out of every chain.
proc scan_is_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pin {CLK SE SI D} {
    set driver [scan_driver [[$inst findITerm $pin] getNet]]
    if {$driver eq "NULL" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  set output [[$inst findITerm QN] getNet]
  return [expr {$output eq "NULL" || ![scan_has_sinks $output]}]
}

# Cells kept from repair (the clock switch's flops) take their scan input all the same.
proc scan_connect {block iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set dropped 0
  if {$old ne "NULL"} {
    $iterm disconnect
    set dropped [scan_drop_tie $block $old]
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  return $dropped
}

# SCAN FLOPS
set first_scan_in [$block findBTerm {scan_in[0]}]
if {$first_scan_in eq "NULL" || [$block findBTerm scan_en] eq "NULL"} {
  error "scan_stitch: the scan ports are missing"
}
if {[$first_scan_in getNet] ne "NULL" && [scan_has_sinks [$first_scan_in getNet]]} {
  error "scan_stitch: scan_in\[0\] has loads already, so the design looks stitched"
}

set flop_names {}
set problems {}
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge_letter]} {
    continue
  }
  if {[scan_is_spare $inst]} {
    incr spares
    continue
  }
  set name [$inst getName]
  lappend flop_names $name
  set flop_inst($name) $inst
  lassign [scan_clock_tree [[$inst findITerm CLK] getNet]] tree inverted
  set flop_tree($name) $tree
  set flop_edge($name) [expr {($edge_letter eq "H") != $inverted ? "rise" : "fall"}]
  set bbox [$inst getBBox]
  set flop_x($name) [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set flop_y($name) [expr {([$bbox yMin] + [$bbox yMax]) / 2}]

  if {[lsearch -exact {core rf ring full eco} $tree] < 0} {
    lappend problems "$name: clock not traced to a test mux ($tree)"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend problems "$name: not placed"
  }
  if {[scan_source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend problems "$name: SE not driven from scan_en"
  }
  set key [regsub {\$.*$} [scan_plain_name $name] ""]
  set flop_by_key($key) $name
}
set flop_total [llength $flop_names]
if {$flop_total < 2 * $chain_count} {
  lappend problems "only $flop_total scan flops for $chain_count chains"
}

# SYNCHRONIZER PAIRS
# A first stage is followed in its chain by its own second stage, so that it feeds one flop only.
set second_stage [dict create]
foreach name $flop_names {
  set key [regsub {\$.*$} [scan_plain_name $name] ""]
  if {[regexp {^(.*)sync_stage1_reg(.*)$} $key -> head tail]} {
    set partner_key "${head}sync_stage2_reg${tail}"
  } elseif {[regexp {^(u_clock_switch\.u_(full|eco)_sync)1$} $key -> head]} {
    set partner_key "${head}2"
  } else {
    continue
  }
  if {![info exists flop_by_key($partner_key)]} {
    lappend problems "$name: second stage $partner_key not found"
    continue
  }
  set partner $flop_by_key($partner_key)
  if {$flop_tree($partner) ne $flop_tree($name) || $flop_edge($partner) ne $flop_edge($name)} {
    lappend problems "$name: second stage $partner is on another clock"
  }
  dict set second_stage $name $partner
}

if {[llength $problems] > 0} {
  puts [join $problems "\n"]
  error "scan_stitch: [llength $problems] problems with the scan flops"
}

# UNITS
# A unit is a single flop or a synchronizer pair, placed at its first flop.
set in_pair [dict create]
dict for {first second} $second_stage {
  dict set in_pair $second 1
}
foreach tree {core rf ring full eco} {
  set units($tree,rise) {}
  set units($tree,fall) {}
}
foreach name $flop_names {
  if {[dict exists $in_pair $name]} {
    continue
  }
  set members [list $name]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  lappend units($flop_tree($name),$flop_edge($name)) [list $flop_x($name) $flop_y($name) $members]
}

# Units follow a Hilbert curve over placement bins. Its neighbours stay close on the die around the
# macros too, where a serpentine's strips jump across; on the first trial it cut chain wire by a
# quarter and the longest hop from 167 to 52 um.
proc scan_curve_order {unit_list} {
  if {[llength $unit_list] < 2} {
    return $unit_list
  }
  set xs [lmap unit $unit_list {lindex $unit 0}]
  set ys [lmap unit $unit_list {lindex $unit 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, [tcl::mathfunc::max {*}$ys] - $y_low) + 1}]
  set bins 512
  set keyed {}
  foreach unit $unit_list {
    set x [expr {int(double([lindex $unit 0] - $x_low) * $bins / $span)}]
    set y [expr {int(double([lindex $unit 1] - $y_low) * $bins / $span)}]
    set index 0
    for {set size [expr {$bins / 2}]} {$size > 0} {set size [expr {$size / 2}]} {
      set right [expr {($x & $size) ? 1 : 0}]
      set up [expr {($y & $size) ? 1 : 0}]
      incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set x [expr {$bins - 1 - $x}]
          set y [expr {$bins - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    lappend keyed [list $index $unit]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# ORDER
# Trees follow one another so that each chain crosses trees as seldom as possible, and each tree's
# falling-edge flops close its run, so that a tree with any leaves its run from a falling edge and
# needs no latch there. The radio timer goes first and the ring node after the core,
# so that every crossing lies where the functional modes already bound one (rf to core, core to
# ring, ring and each switch side to the other); rf next to ring would be timed as one clock there.
set order {}
set last_point {}
foreach tree {rf core ring full eco} {
  set rising [scan_curve_order $units($tree,rise)]
  if {[llength $last_point] > 0 && [llength $rising] > 1} {
    lassign $last_point last_x last_y
    set head [lindex $rising 0]
    set tail [lindex $rising end]
    set to_head [expr {abs([lindex $head 0] - $last_x) + abs([lindex $head 1] - $last_y)}]
    set to_tail [expr {abs([lindex $tail 0] - $last_x) + abs([lindex $tail 1] - $last_y)}]
    if {$to_tail < $to_head} {
      set rising [lreverse $rising]
    }
  }
  foreach unit [concat $rising [scan_curve_order $units($tree,fall)]] {
    lappend order $unit
    set last_point [lrange $unit 0 1]
  }
}

# CHAIN CUTS
# Chain lengths differ by one flop at most. A chain never starts on a falling-edge flop or splits a
# synchronizer pair, so the cuts are found by a small search over unit boundaries.
set may_start [dict create]
set position 0
foreach unit $order {
  set first [lindex $unit 2 0]
  if {$flop_edge($first) eq "rise"} {
    dict set may_start $position 1
  }
  incr position [llength [lindex $unit 2]]
}
set base_length [expr {$flop_total / $chain_count}]
set reached(0) [dict create 0 -1]
for {set chain 1} {$chain <= $chain_count} {incr chain} {
  set reached($chain) [dict create]
  foreach start [dict keys $reached([expr {$chain - 1}])] {
    foreach length [list $base_length [expr {$base_length + 1}]] {
      set end [expr {$start + $length}]
      if {$chain == $chain_count ? $end == $flop_total : [dict exists $may_start $end]} {
        dict set reached($chain) $end $start
      }
    }
  }
}
if {![dict exists $reached($chain_count) $flop_total]} {
  error "scan_stitch: no balanced cut of $flop_total flops into $chain_count chains"
}
set cuts [list $flop_total]
for {set chain $chain_count} {$chain > 0} {incr chain -1} {
  set cuts [linsert $cuts 0 [dict get $reached($chain) [lindex $cuts 0]]]
}

set flop_order {}
foreach unit $order {
  lappend flop_order {*}[lindex $unit 2]
}

# STITCH
set chain_lines {}
set summary {}
set lockup_total 0
set ties_removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flop_order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]

  set scan_in_port [$block findBTerm [format {scan_in[%d]} $chain]]
  set scan_out_port [$block findBTerm [format {scan_out[%d]} $chain]]
  if {$scan_in_port eq "NULL" || $scan_out_port eq "NULL"} {
    error "scan_stitch: port scan_in or scan_out bit $chain is missing"
  }
  set source [$scan_in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block [format {scan_in[%d]} $chain]]
    $scan_in_port connect $source
  }

  set position 0
  set inversion 0
  set lockups 0
  set wire 0
  set previous ""
  foreach name $members {
    set inst $flop_inst($name)

    # TREE CHANGES
    # From a rising-edge flop, a lockup latch holds the bit for the low phase. A falling-edge flop
    # already gives the next tree half a cycle, so it hands over straight; a latch behind it would
    # borrow in the functional modes. No rule lets a falling-edge flop take over from another tree.
    if {$previous ne "" && $flop_tree($previous) ne $flop_tree($name) && $flop_edge($name) eq "fall"} {
      error "scan_stitch: falling-edge flop $name would follow $previous of another tree"
    }
    if {$previous ne "" && $flop_tree($previous) ne $flop_tree($name) && $flop_edge($previous) eq "rise"} {
      set latch_name "scan_lockup_${chain}_${position}"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set latch_output [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$flop_inst($previous) findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_output
      $latch setLocation [[$flop_inst($previous) getBBox] xMin] [[$flop_inst($previous) getBBox] yMin]
      $latch setPlacementStatus PLACED
      lappend chain_lines [list $chain $position lockup $latch_name $flop_tree($previous) low $inversion]
      set source $latch_output
      incr position
      incr lockups
    }

    if {$previous ne ""} {
      incr wire [expr {abs($flop_x($name) - $flop_x($previous)) + abs($flop_y($name) - $flop_y($previous))}]
    }
    incr ties_removed [scan_connect $block [$inst findITerm SI] $source]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_net_${chain}_${position}"]
      [$inst findITerm QN] connect $output
    }
    set inversion [expr {!$inversion}]
    lappend chain_lines [list $chain $position flop [string map {\\ ""} $name] $flop_tree($name) \
        $flop_edge($name) $inversion]
    set source $output
    set previous $name
    incr position
  }

  # scan_out takes the last QN, through the port buffer where the flow has put one.
  set port_net [$scan_out_port getNet]
  set driver [scan_driver $port_net]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    incr ties_removed [scan_connect $block [[$driver getInst] findITerm A] $source]
  } elseif {$driver eq "NULL" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    if {$port_net ne "NULL"} {
      $scan_out_port disconnect
      incr ties_removed [scan_drop_tie $block $port_net]
    }
    $scan_out_port connect $source
  } else {
    error "scan_stitch: [$scan_out_port getName] is driven by [[$driver getInst] getName]"
  }

  incr lockup_total $lockups
  set trees [lsort -unique [lmap name $members {set flop_tree($name)}]]
  lappend summary [format "  chain %2d  %5d flops  %d lockups  %7.1f um  %s" $chain [llength $members] \
      $lockups [expr {$wire / double([$block getDbUnitsPerMicron])}] [join $trees ,]]
}

# Lockup latches are test structure that no timing step should size away or remove.
foreach line $chain_lines {
  if {[lindex $line 2] eq "lockup"} {
    set_dont_touch [get_cells [lindex $line 3]]
  }
}

# RESULTS
set chain_file [open [file join $output_dir scan_chains.txt] w]
puts $chain_file "# chain position kind instance tree edge inversion"
foreach line $chain_lines {
  puts $chain_file [join $line " "]
}
close $chain_file

set report {}
lappend report "scan_stitch: $flop_total scan flops in $chain_count chains of $base_length to [expr {$base_length + 1}]"
lappend report "scan_stitch: $lockup_total lockup latches, [dict size $second_stage] synchronizer pairs kept together"
lappend report "scan_stitch: $ties_removed tie cells removed, $spares spare flops left out"
lappend report {*}$summary
puts [join $report "\n"]
if {[info exists ::env(REPORTS_DIR)]} {
  set report_file [open $::env(REPORTS_DIR)/scan_stitch.rpt w]
  puts $report_file [join $report "\n"]
  close $report_file
}

write_verilog [file join $output_dir scan_stitched.v]
