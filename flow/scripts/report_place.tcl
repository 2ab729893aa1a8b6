# =============================================================================
# report_place.tcl  Timing, area and Vt mix after placement
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Endpoint groups
# -----------------------------------------------------------------------------
set hit_pins {}
if {[info exists ::env(HIT_VECTOR_PATTERN)]} {
  set hit_pins [get_pins -quiet $::env(HIT_VECTOR_PATTERN)/D]
}
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] \
  -filter "direction == input"]

if {[llength $hit_pins]} {
  group_path -name hit_vector -to $hit_pins
}
if {[llength $sram_pins]} {
  group_path -name sram_inputs -to $sram_pins
}
group_path -name port_inputs  -from [all_inputs]
group_path -name port_outputs -to [all_outputs]

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
check_setup -verbose

# -----------------------------------------------------------------------------
# Cells and Vt mix
# -----------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set core      [$block getCoreArea]
# Hardened slices count neither as cells nor as core area of this level
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $block_area}]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  utl::error FLW 951 "$open_supplies supply pins are not connected"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set hit_slack "none"
if {[llength $hit_pins]} {
  set hit_slack [format %.1f [tcl::mathfunc::min {*}[lmap pin $hit_pins {
    get_property $pin slack_max
  }]]]
}

# The A1 change adds an OR gate about 25 um away on this path
if {$hit_slack ne "none" && $hit_slack < 150} {
  utl::warn FLW 952 "hit-vector slack $hit_slack ps is under the 150 ps kept for the A1 change"
}

set summary [open $::env(REPORTS_DIR)/place_summary.txt w]
foreach {label value} [list \
  "WNS (ps)"              [format %.1f [sta::worst_slack -max]] \
  "TNS (ps)"              [format %.1f [sta::total_negative_slack -max]] \
  "Hit vector slack (ps)" $hit_slack \
  "Cells"                 $cells \
  "Cell area (um2)"       [format %.1f $cell_area] \
  "SRAM area (um2)"       [format %.1f $macro_area] \
  "Core area (um2)"       [format %.1f $core_area] \
  "Utilization (%)"       [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  "SLVT share (%)"        [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]] \
  "LVT share (%)"         [format %.1f [expr {100.0 * [dict get $counts L] / $cells}]] \
  "RVT share (%)"         [format %.1f [expr {100.0 * [dict get $counts R] / $cells}]]] {
  puts $summary [format "%-24s %s" $label $value]
  puts [format "%-24s %s" $label $value]
}
close $summary
