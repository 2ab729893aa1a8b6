# =============================================================================
# top_macros.tcl  Slices and leaf-line buffer SRAMs
# =============================================================================
# The four slices stand north to south east of the top's column, each with
# its port edge against the column, and with channels for supply and clock
# between them. The LLB SRAMs stand against the west edge above the memory
# queue band, mirrored so that their pins face the column's logic.

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Macro edges on multiples of 2.16 um keep every M4 pin on a track and on a
# row boundary.
set grid    2.16
set column  $::env(TOP_COLUMN_WIDTH)
set channel 2.16

proc find_macro {block part} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $part in [split [$inst getName] "./"]} {
      return $inst
    }
  }
  utl::error FLW 941 "no macro instance named $part"
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
set slice_x [expr {$core_x + $column}]
set slice_y [snap_up [expr {$core_y + 1.08}] $grid]
foreach name {u_slice3 u_slice2 u_slice1 u_slice0} {
  set inst [find_macro $block $name]
  place_macro -macro_name [$inst getName] -location [list $slice_x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set slice_y [expr {$slice_y + $height + $channel}]

  # A pitch on the grid keeps every slice's pins on tracks, not just the first's
  if {[info exists ::env(SLICE_PITCH)]} {
    set slice_y [expr {[lindex [$inst getLocation] 1] / double($dbu) + $::env(SLICE_PITCH)}]
  }
}

# Channels wider than the slices' halos would keep rows of their own, and
# the placer would spread the column's logic into them and into the margin
# above the last slice, up to 189 um from its neighbours. The top's rows end
# at the column.
if {[info exists ::env(SLICE_PITCH)]} {
  set column_right [expr {round($slice_x * $dbu)}]
  foreach row [$block getRows] {
    if {[[$row getBBox] xMax] <= $column_right} {
      continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set orient     [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set sites [expr {($column_right - $row_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
    }
  }
}

# -----------------------------------------------------------------------------
# LLB SRAMs
# -----------------------------------------------------------------------------
# South to north: tag SRAM, then the data SRAMs for PA[11] = 1 and 0.
set sram_x [expr {$core_x}]
set sram_y [snap_up [expr {$core_y + $::env(TOP_SOUTH_BAND)}] $grid]
foreach name {u_llb_tag u_llb_data1 u_llb_data0} {
  set inst [find_macro $block $name]
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation MY
  $inst setPlacementStatus FIRM
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set sram_y [snap_up [expr {$sram_y + $height + $grid}] $grid]
}
