# =============================================================================
# top_grt_pre.tcl  Routing blockages in the slice channels
# =============================================================================

# The channels between the slices carry only supply straps. Every top signal
# ends in the column or at a slice's west edge, so M1 to M6 are blocked there
# to keep detours out. M7 stays open, since it crosses the slices anyway.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptw_slice"} {
    lappend slices [$inst getBBox]
  }
}
set slices [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $slices]

# The column's M6 supply stripes reach a few microns into some channels, so
# the M6 blockage starts past their ends to keep the router's check clean.
set m6 [$tech findLayer M6]
set spacing [expr {[$m6 getSpacing] + [$m6 getPitch]}]
set channels 0
for {set i 1} {$i < [llength $slices]} {incr i} {
  set below [lindex $slices $i-1]
  set above [lindex $slices $i]
  set x0 [$below xMin]
  set y0 [$below yMax]
  set x1 [$below xMax]
  set y1 [$above yMin]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }

  set m6_start $x0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m6 &&
            [$wire xMin] < $x1 && [$wire xMax] > $x0 && [$wire yMin] < $y1 && [$wire yMax] > $y0} {
          set m6_start [expr {max($m6_start, [$wire xMax] + $spacing)}]
        }
      }
    }
  }
  odb::dbObstruction_create $block $m6 $m6_start $y0 $x1 $y1
  incr channels
}
utl::info FLW 964 "$channels slice channels blocked on M1 to M6"

# -----------------------------------------------------------------------------
# Layer capacity
# -----------------------------------------------------------------------------
# The LLB SRAMs have a pin on every M4 track of their pin edges, so any cut
# of M4 capacity leaves those gcells short of their own pins, and global
# route reported overflow there that detailed routing does not see. M4 is
# counted in full. The MST's compare logic (x 33 to 41 um, y 162 to 176 um)
# is the densest wiring of the column, and left M2 and M3 one track over
# at the platform's 0.25, so they are counted at 0.1 and 0.15.
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.0
