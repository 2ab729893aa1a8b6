# =============================================================================
# slice_cts_pre.tcl  Clock wire estimate and SRAM clock pins
# =============================================================================

# The platform prices clock wires at about 51 ohm/um, but the tree is routed
# on M4 to M6. M5's values are close to what it gets.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# SRAMs off the clock
# -----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops around them, which costs hold buffers on every SRAM
# input. Their clock pins are taken off here, and the hook after the tree
# hangs them on the register tree.
set block [ord::get_db_block]
set ::slice_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    source $::env(FLOW_SCRIPTS)/array_clocks.tcl
    lappend ::slice_sram_clocks [array_clock_gates_off $inst]
    continue
  }
  lappend ::slice_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 981 "[llength $::slice_sram_clocks] SRAM clock pins taken off the clock net"
