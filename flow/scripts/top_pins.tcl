# =============================================================================
# top_pins.tcl  Top pins by interface and edge
# =============================================================================
# Core links use the north edge and the L2 link the south edge, both only
# over the top's column, since no top wire may cross a slice below M7. The
# west pins stand north of the LLB SRAMs, beside the invalidation sequencer
# and the register block.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set column_right [expr {[$core xMin] / double($dbu) + $::env(TOP_COLUMN_WIDTH)}]
set top    [expr {[$die yMax] / double($dbu)}]

set sram_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set west_band [format "left:%.3f-%.3f" [expr {$sram_top + 2.16}] [expr {$top - 1.08}]]

set_io_pin_constraint -region [format "top:1.08-%.3f" $column_right] -pin_names {core_*}
set_io_pin_constraint -region [format "bottom:1.08-%.3f" $column_right] -pin_names {l2_*}
set_io_pin_constraint -region $west_band -pin_names {
  inv_* apb_* pclk presetn clk rst_n scan_*
}
