# =============================================================================
# write_netlist.tcl  Verilog netlist of one stage database
# =============================================================================
# Taps have no function and are left out, as the equivalence check can't
# read cells without Liberty.

read_db $::env(STAGE_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
