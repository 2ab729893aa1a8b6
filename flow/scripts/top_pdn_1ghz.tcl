# =============================================================================
# top_pdn_1ghz.tcl  Top power grid, straps on the grade's slices
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Column grid and M7 straps
# -----------------------------------------------------------------------------
# M7 straps run north to south over the column and across the slices, and
# are the supply pins where the die feeds the block. The M6 to M7 vias get a
# wider cut pitch because the kit's default arrays break the V6 spacing rule.
# The drop analysis feeds each slice's current into its M6 pins at the
# slice's center line, so the straps are offset to put a VSS and VDD pair
# 0.336 um either side of it. Release 1.0's fixed offset lands 2.09 um off
# the grade's narrower slices.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set slice  ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptw_slice"} {
    set slice $inst
  }
}
if {$slice eq ""} {
  utl::error FLW 951 "no ptw_slice instance to place the straps on"
}
set box    [$slice getBBox]
set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set strap_offset [expr {fmod($center - $core_x - 0.336, 10.8)}]
utl::info FLW 952 [format "M7 strap offset %.3f um for the slice center line at %.3f um" $strap_offset $center]

define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset $strap_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# The slices' M6 supply pins join the M7 straps that cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ptw_slice \
  -halo {0.54 1.08 0.54 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# SRAM supply pins
# -----------------------------------------------------------------------------
set array_macro fakeram7_128x64
if {[info exists ::env(ARRAY_MACRO)]} {
  set array_macro $::env(ARRAY_MACRO)
}
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells [list $array_macro fakeram7_64x256] -halo {0.54 1.08 0.54 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
