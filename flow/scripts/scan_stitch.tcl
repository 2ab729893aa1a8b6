# =============================================================================
# scan_stitch.tcl  Stitch scan chains by location
# =============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A port buffer may stand between the port and its logic: return the net
# behind it.
proc inner_net {net} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isCore] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
  }
  return $net
}

# Remove the tie cell and buffers that drove the scan outputs before stitching
proc drop_dead_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $loads]} { return }
    set driver_net "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { set driver_net [$pin getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $driver_net
  }
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# The clock port behind a register, through clock gates and buffers
proc clock_root {block net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
          set next [$pin getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# -----------------------------------------------------------------------------
# Collect scan flops
# -----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set root [clock_root $block [[$inst findITerm CLK] getNet]]
    dict lappend domains $root [list $inst {*}[inst_center $inst]]
  }
}

# -----------------------------------------------------------------------------
# Order and connect
# -----------------------------------------------------------------------------
# Each clock gets its own chains, which take equal bands from south to
# north. Each chain runs east along the upper half of its band and back west
# along the lower half, so it starts and ends near the west port edge.
foreach {clock first_chain chains} $::env(SCAN_GROUPS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 921 "no scan flops on clock $clock"
  }
  set flops [dict get $domains $clock]
  set flop_count [llength $flops]
  set by_y [lsort -integer -index 2 $flops]

  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first_chain + $index}]
    set first [expr {$index * $flop_count / $chains}]
    set last  [expr {($index + 1) * $flop_count / $chains - 1}]
    set band  [lrange $by_y $first $last]
    set half  [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 1 -decreasing [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set order [lmap entry [concat $upper $lower] {lindex $entry 0}]

    # A chain never ends on a synchronizer's first stage
    if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [inner_net [$scan_in getNet]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }

    # Every scan output gets a buffer of its own, because the last flop of a
    # chain usually drives logic as well and the port must not load that net.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    $scan_out disconnect
    $scan_out connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMax] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    drop_dead_cone $old_net
    utl::info FLW 922 "Scan chain $chain on $clock: [llength $order] flops"
  }
}

global_connect
