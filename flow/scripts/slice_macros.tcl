# =============================================================================
# slice_macros.tcl  PDE array row along the north edge
# =============================================================================
# Six arrays stand west to east in the order of the data flow: the two tag
# arrays next to the port logic, then the four pointer arrays. Each pair is
# mirrored so that the pin edges face a shared channel, and their backs abut
# with only the row halo between them. The arrays are SRAMs up to B0 and
# register files in C0 (ARRAY_MACRO), both with their pins on M4 along the
# west edge, so they stand upright and are never turned.

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set core_x    [expr {[$core xMin] / double($dbu)}]
set core_top  [expr {[$core yMax] / double($dbu)}]
set site      0.054

proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# -----------------------------------------------------------------------------
# Row geometry
# -----------------------------------------------------------------------------
# The row starts 9.72 um inside the core for the port registers. The pin
# channel of 6.48 um holds about five hold buffers for each of the 146 SRAM
# inputs that face it, at the channel's density limit. The bottom edge lies
# on a multiple of 0.048 um so that every M4 pin sits on an M4 track, which
# leaves 1.08 um of halo above the row.
set array_macro  fakeram7_128x64
if {[info exists ::env(ARRAY_MACRO)]} {
  set array_macro $::env(ARRAY_MACRO)
}
set master       [[ord::get_db] findMaster $array_macro]
set west_gap     9.72
set channel      6.48
set back_gap     1.08
set sram_width   [expr {[$master getWidth] / double($dbu)}]
set sram_height  [expr {[$master getHeight] / double($dbu)}]
set row_y        [expr {floor(($core_top - $sram_height) / 2.16) * 2.16}]

set order {u_pde_tag0 u_pde_tag1 u_pde_ptr0 u_pde_ptr1 u_pde_ptr2 u_pde_ptr3}

# -----------------------------------------------------------------------------
# Find the SRAMs
# -----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $array_macro} {
    continue
  }
  set name [$inst getName]
  set key  ""
  foreach part [split $name "./"] {
    if {$part in $order} { set key $part }
  }
  if {$key eq ""} {
    utl::error FLW 911 "array $name is not one of $order"
  }
  dict set srams $key $name
}
if {[dict size $srams] != [llength $order]} {
  utl::error FLW 912 "found [dict size $srams] of [llength $order] PDE arrays"
}

# -----------------------------------------------------------------------------
# Pin strips clear of M5 tracks
# -----------------------------------------------------------------------------
# The register file's M4 obstruction stops 0.1 um inside its pin edge. Where
# an M5 track crosses a pin, the router reaches the pin from inside the
# outline, beside the ends of the supply rails, and leaves spacing faults.
# With ARRAY_PIN_CLEARANCE set, an array moves east by sites until no M5
# track crosses its pin strip, and its pins are reached along M4.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]

proc clear_of_tracks {x orient width tracks dbu} {
  set strip_x [expr {$orient eq "MY" ? $x + $width - 0.024 : $x}]
  set left  [expr {round($strip_x * $dbu)}]
  set right [expr {round(($strip_x + 0.024) * $dbu)}]
  foreach track $tracks {
    if {$track >= $left && $track <= $right} { return 0 }
  }
  return 1
}

proc array_x {x orient width tracks dbu origin site} {
  if {![info exists ::env(ARRAY_PIN_CLEARANCE)]} { return $x }
  while {![clear_of_tracks $x $orient $width $tracks $dbu]} {
    set x [snap_up [expr {$x + $site}] $origin $site]
  }
  return $x
}

# -----------------------------------------------------------------------------
# Place in mirrored pairs
# -----------------------------------------------------------------------------
set x [snap_up [expr {$core_x + $west_gap}] $core_x $site]
foreach {west east} $order {
  set x [array_x $x MY $sram_width $m5_tracks $dbu $core_x $site]
  place_macro -macro_name [dict get $srams $west] -location [list $x $row_y] -orientation MY
  set x [snap_up [expr {$x + $sram_width + $channel}] $core_x $site]
  set x [array_x $x R0 $sram_width $m5_tracks $dbu $core_x $site]
  place_macro -macro_name [dict get $srams $east] -location [list $x $row_y] -orientation R0
  set x [snap_up [expr {$x + $sram_width + $back_gap}] $core_x $site]
}

foreach name [dict values $srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pin channels
# -----------------------------------------------------------------------------
# Soft blockages keep global placement out of the pin channels, so that the
# hold buffers of the SRAM inputs find room there later. Detailed placement
# and repair may still use them.
foreach {west east} $order {
  set west_box [[$block findInst [dict get $srams $west]] getBBox]
  set east_box [[$block findInst [dict get $srams $east]] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
}
