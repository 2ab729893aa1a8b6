# =============================================================================
# slice_pdn.tcl  Slice power grid up to the M6 pins
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# M5 straps run north to south over the SRAMs and meet their M4 supply bars.
# The M6 straps are the slice's supply pins, which the top's M7 straps cross.
define_pdn_grid -name slice -voltage_domains CORE -pins M6

add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM supply pins
# -----------------------------------------------------------------------------
set array_macro fakeram7_128x64
if {[info exists ::env(ARRAY_MACRO)]} {
  set array_macro $::env(ARRAY_MACRO)
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $array_macro \
  -halo {0.54 1.08 0.54 1.08}

add_pdn_connect -grid sram -layers {M4 M5}
