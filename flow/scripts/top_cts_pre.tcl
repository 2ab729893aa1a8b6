# =============================================================================
# top_cts_pre.tcl  Clock wire estimate and SRAM clock pins
# =============================================================================

# The platform prices clock wires at about 51 ohm/um, but the tree is routed
# on M5 to M7. M5's values are close to what it gets.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# LLB SRAMs off the clock
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on the slices' macro tree and clock
# them well ahead of the flops around them. Their clock pins are taken off
# here, and the hook after the tree hangs them on the register tree. The
# slices stay on, so that the tree allows for the insertion delay in their
# views.
set block [ord::get_db_block]
set ::top_sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    source $::env(FLOW_SCRIPTS)/array_clocks.tcl
    lappend ::top_sram_clocks [array_clock_gates_off $inst]
    continue
  }
  lappend ::top_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 961 "[llength $::top_sram_clocks] SRAM clock pins taken off the clock net"
