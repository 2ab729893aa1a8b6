# =============================================================================
# scan_restitch.tcl  Reorder scan chains by clock leaf arrival
# =============================================================================
# Each chain keeps its flops but is stitched again once the tree is built:
# leaf by leaf, from the leaf clocked latest to the one clocked earliest, so
# that no stitch captures on a later clock than it launches and none needs
# a hold buffer. Flops of one leaf follow each other by distance, and a
# synchronizer's second stage follows its first wherever the first lands.

set block [ord::get_db_block]

proc scan_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}

# The flop whose SI a net reaches through buffers only
proc next_scan_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [scan_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^BUF} $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  return ""
}

proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Buffers and scan-only nets that lost every load
proc drop_unloaded {block names} {
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL"} { continue }
    if {[llength [scan_loads $net]] || [llength [$net getBTerms]]} { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input ne "NULL"} { lappend names [$input getName] }
      } else {
        $iterm disconnect
      }
    }
    odb::dbNet_destroy $net
  }
}

proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Latency of a clock pin's rising edge at one scene, midway between early
# and late
proc leaf_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  utl::error FLW 932 "no $clock arrival at [get_full_name $pin]"
}

# -----------------------------------------------------------------------------
# Chains as stitched after placement
# -----------------------------------------------------------------------------
set scenes [lmap scene [sta::scenes] { $scene name }]
set scene [expr {"fast" in $scenes ? "fast" : [lindex $scenes end]}]
set leaf_time {}
set restitched 0

foreach {clock first_chain chains} $::env(SCAN_GROUPS) {
  for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set net $head_net
    while {[set flop [next_scan_flop $net]] ne ""} {
      if {![llength $flops]} { set head_net [[$flop findITerm SI] getNet] }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} { break }
    }
    set tail [$block findInst scan_out_buffer_$chain]
    if {$tail eq "NULL" || ![llength $flops]} {
      utl::error FLW 933 "scan chain $chain not found"
    }

    # A synchronizer's second stage follows its first
    set partners {}
    set seconds {}
    foreach flop $flops {
      if {[regexp {^(.*)\.stage1(\[[0-9]+\])?\$} [$flop getName] -> unit bit]} {
        foreach other $flops {
          if {[string first "$unit.q$bit\$" [$other getName]] == 0} {
            dict set partners [$flop getName] $other
            lappend seconds [$other getName]
          }
        }
      }
    }

    # Leaves by arrival, latest first
    set groups {}
    foreach flop $flops {
      if {[$flop getName] in $seconds} {
        continue
      }
      set leaf [[$flop findITerm CLK] getNet]
      set leaf_name [$leaf getName]
      if {![dict exists $leaf_time $leaf_name]} {
        dict set leaf_time $leaf_name [leaf_arrival [get_pins [$flop getName]/CLK] $clock $scene]
      }
      dict lappend groups $leaf_name $flop
    }
    set leaves [lsort -real -decreasing -index 1 [lmap name [dict keys $groups] {
      list $name [dict get $leaf_time $name]
    }]]

    # Nearest neighbour within each leaf
    set order {}
    lassign [flop_center [lindex $flops 0]] x y
    foreach entry $leaves {
      set rest [dict get $groups [lindex $entry 0]]
      while {[llength $rest]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $rest {
          lassign [flop_center $flop] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set flop [lindex $rest $best]
        set rest [lreplace $rest $best $best]
        lappend order $flop
        if {[dict exists $partners [$flop getName]]} {
          set flop [dict get $partners [$flop getName]]
          lappend order $flop
        }
        lassign [flop_center $flop] x y
      }
    }

    # A chain never ends on a synchronizer's first stage
    if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # Connect again
    set old_nets {}
    foreach flop $flops {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { lappend old_nets [[$si getNet] getName] }
      $si disconnect
    }
    set tail_pin [$tail findITerm A]
    lappend old_nets [[$tail_pin getNet] getName]
    $tail_pin disconnect

    set net $head_net
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [scan_output_net $block $flop]
    }
    $tail_pin connect $net
    drop_unloaded $block $old_nets

    set first_leaf [dict get $leaf_time [[[[lindex $order 0] findITerm CLK] getNet] getName]]
    set last_leaf  [dict get $leaf_time [[[[lindex $order end] findITerm CLK] getNet] getName]]
    utl::info FLW 934 [format "Scan chain %d on %s: %d flops on %d leaves, %.1f to %.1f ps, %d synchronizers in order" \
      $chain $clock [llength $order] [llength $leaves] $first_leaf $last_leaf [dict size $partners]]
    incr restitched
  }
}
utl::info FLW 935 "$restitched scan chains stitched by leaf arrival"
