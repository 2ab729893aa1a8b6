# =============================================================================
# spares.tcl  Spare cell groups on a grid
# =============================================================================
# The groups are added after global placement, so that the placer can't pull
# them into clusters, and detailed placement legalizes them. Gate inputs are
# tied low. The spare flop sits on the clock and scan enable, and the stitch
# that follows puts it into a chain.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set group_cells {
  NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R
  INVx1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R
  SDFHx1_ASAP7_75t_R
}
set tie_cell TIELOx1_ASAP7_75t_R

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[$master getLib] getDbUnitsPerMicron])**2}
}

# -----------------------------------------------------------------------------
# Group count
# -----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![regexp {^TAPCELL} [$master getName]]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set group_area [master_area [$db findMaster $tie_cell]]
foreach name $group_cells {
  set group_area [expr {$group_area + [master_area [$db findMaster $name]]}]
}
set groups [expr {int(ceil($::env(SPARE_SHARE) * $cell_area / $group_area))}]

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# Every point of the region lies within half a pitch of a grid point in each
# direction, so its distance to a group stays under the pitch limit.
# The grid covers the rows, which at the top leave out the slices.
set rows_box {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![llength $rows_box]} {
    set rows_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $rows_box x0 y0 x1 y1
  set rows_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $rows_box region_x region_y region_right region_top
set region_dx [expr {$region_right - $region_x}]
set region_dy [expr {$region_top - $region_y}]
set width  [expr {$region_dx / double($dbu)}]
set height [expr {$region_dy / double($dbu)}]
set limit  $::env(SPARE_PITCH_LIMIT)
set columns [expr {max(int(ceil($width / $limit)), int(ceil(sqrt($groups * $width / $height))))}]
set rows    [expr {max(int(ceil($height / $limit)), int(ceil($groups / double($columns))))}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}

# A point under a macro moves 2 um beyond the nearest of its edges that
# has rows (a pin channel, the rows below the SRAM row, or the top's margin
# above its last slice), and never out of the core.
proc inside {x y boxes margin} {
  foreach box $boxes {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

proc free_point {x y boxes dbu region} {
  if {![inside $x $y $boxes 0]} {
    return [list $x $y]
  }
  set best {}
  foreach box $boxes {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    foreach candidate [list \
      [list [expr {[$box xMin] - 2 * $dbu}] $y] \
      [list [expr {[$box xMax] + 2 * $dbu}] $y] \
      [list $x [expr {[$box yMin] - 2 * $dbu}]] \
      [list $x [expr {[$box yMax] + 2 * $dbu}]]] {
      lassign $candidate cx cy
      lassign $region left bottom right top
      if {$cx < $left || $cx > $right || $cy < $bottom || $cy > $top} { continue }
      if {[inside $cx $cy $boxes $dbu]} { continue }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  lrange $best 1 2
}

set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$region_x + int(($column + 0.5) * $region_dx / $columns)}]
    set y [expr {$region_y + int(($row + 0.5) * $region_dy / $rows)}]
    lappend points [free_point $x $y $macros $dbu $rows_box]
  }
}

# One more group next to the PDE hit-vector registers, for the A1 change
if {[info exists ::env(HIT_VECTOR_PATTERN)]} {
  set hit_x 0
  set hit_y 0
  set hit_count 0
  foreach inst [$block getInsts] {
    if {[string match $::env(HIT_VECTOR_PATTERN) [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      incr hit_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr hit_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr hit_count
    }
  }
  if {$hit_count == 0} {
    utl::error FLW 931 "no hit-vector register matches $::env(HIT_VECTOR_PATTERN)"
  }
  lappend points [list [expr {$hit_x / $hit_count}] [expr {$hit_y / $hit_count}]]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
set clock_net   [[$block findBTerm clk] getNet]
set scan_en_net [$block findNet scan_en]
set spare_area  0.0

set index 0
foreach point $points {
  lassign $point x y
  set prefix "spare_$index"
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set offset [[$tie getMaster] getWidth]
  foreach name $group_cells {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $name _] 0]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    if {[$master isSequential]} {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] disconnect
      [$inst findITerm SE] connect $scan_en_net
      [$inst findITerm SI] disconnect
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    set spare_area [expr {$spare_area + [master_area $master]}]
  }
  incr index
}

global_connect
set_dont_touch [get_cells -filter "ref_name != SDFHx1_ASAP7_75t_R" spare_*]

utl::info FLW 932 [format "Spares: %d groups on a %d x %d grid, %.1f um2, %.2f%% of %.1f um2 of cells" \
  [llength $points] $columns $rows $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
