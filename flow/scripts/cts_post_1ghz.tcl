# =============================================================================
# cts_post_1ghz.tcl  SRAM clocks, scan order and repair after the tree
# =============================================================================

set level $::env(DESIGN_NAME)
if {$level eq "ptw_slice"} {
  source $::env(FLOW_SCRIPTS)/slice_report.tcl
  set stage_report slice_stage_report
} else {
  source $::env(FLOW_SCRIPTS)/top_report.tcl
  set stage_report top_stage_report
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Leaves of the free-running tree
# -----------------------------------------------------------------------------
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        dict set leaves [[$driver getInst] getName] $driver
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
if {![dict size $leaves]} {
  utl::error FLW 941 "no leaf buffer found on the free-running clock tree"
}

# -----------------------------------------------------------------------------
# SRAMs onto the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own on the input net of the nearest leaf,
# or SRAM_CLOCK_LEVELS nets above it, placed in its pin channel. The SRAM's
# 50 ps hold time wants its clock early, and the setup of its inputs at SS
# bounds how early.
set sram_buffer $::env(SRAM_CLOCK_BUFFER)
set sram_levels $::env(SRAM_CLOCK_LEVELS)
set sram_clocks [expr {$level eq "ptw_slice" ? $::slice_sram_clocks : $::top_sram_clocks}]
foreach entry $sram_clocks {
  lassign $entry sram_name clock_net sinks
  set sram_pin [[$block findInst $sram_name] findITerm clk]

  # A register file is clocked through its gates, from its own level
  set levels $sram_levels
  if {$sram_pin eq "NULL"} {
    set sram_pin [[$block findInst $sram_name] findITerm rclk]
    set levels $::env(ARRAY_GATE_LEVELS)
  }
  lassign [pin_center $sram_pin] pin_x pin_y

  set best ""
  set best_distance 0
  dict for {name driver} $leaves {
    lassign [pin_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  set leaf [$best getInst]
  set parent_net [[$leaf findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set parent [driver_of $parent_net]
    if {$parent eq "NULL" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} { break }
    set parent_net [[[$parent getInst] findITerm A] getNet]
  }
  set sram_box [[$block findInst $sram_name] getBBox]
  set side [expr {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? -2.0 : 2.0}]
  set location [list [expr {double($pin_x) / $dbu + $side}] [expr {double($pin_y) / $dbu}]]
  set short_name [lindex [split $sram_name .] end-1]
  if {$sinks eq ""} {
    $sram_pin connect $parent_net
    set sinks [list $sram_name/clk]
  } else {
    foreach sink $sinks {
      lassign [split $sink /] sink_inst sink_pin
      [[$block findInst $sink_inst] findITerm $sink_pin] connect $parent_net
    }

    # Gates beside the clock pins, one row apart. The RTL's ICGx1 takes
    # about 190 ps at SS into a clock pin of 25 fF, so each gate is sized for
    # its pin.
    set offset 0
    foreach sink $sinks {
      set gate [$block findInst [lindex [split $sink /] 0]]
      if {![string match ICG* [[$gate getMaster] getName]]} { continue }
      $gate swapMaster [[ord::get_db] findMaster $::env(ARRAY_GATE_CELL)]
      set gate_x [expr {$side < 0 ? $pin_x - 4 * $dbu : $pin_x + 3 * $dbu}]
      $gate setLocation [expr {int($gate_x)}] [expr {int($pin_y - 0.27 * $dbu * (1 + $offset))}]
      $gate setPlacementStatus PLACED
      incr offset
    }
  }
  insert_buffer -buffer_cell $sram_buffer \
    -load_pins [get_pins $sinks] \
    -location $location \
    -buffer_name clkbuf_sram_$short_name \
    -net_name clknet_sram_$short_name
  utl::info FLW 942 [format "%s clocked from %s, above %s %.1f um away" \
    $sram_name [$parent_net getName] [$leaf getName] [expr {double($best_distance) / $dbu}]]
}
# -----------------------------------------------------------------------------
# Slices level with the top's registers
# -----------------------------------------------------------------------------
# The tree builder clocks the slices' registers about 16 ps (FF) ahead of the
# top's, which pulls the mean of flat timing down and costs every input of
# the top hold margin. A buffer in front of each slice's clock pin takes it
# back.
if {[info exists ::env(SLICE_CLOCK_BUFFER)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ptw_slice"} {
      continue
    }
    set name [$inst getName]
    lassign [pin_center [$inst findITerm clk]] pin_x pin_y
    insert_buffer -buffer_cell $::env(SLICE_CLOCK_BUFFER) \
      -load_pins [get_pins $name/clk] \
      -location [list [expr {double($pin_x) / $dbu - 2.0}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name clkbuf_slice_$name \
      -net_name clknet_slice_$name
  }
}

foreach net [$block getNets] {
  if {[string match clknet_sram_* [$net getName]] || [string match clknet_slice_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# -----------------------------------------------------------------------------
# Port budgets on the built tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
$stage_report cts_tree

# -----------------------------------------------------------------------------
# Scan order by leaf
# -----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing_helper -hold_missed_only
detailed_placement
check_placement -verbose

estimate_parasitics -placement
$stage_report cts
