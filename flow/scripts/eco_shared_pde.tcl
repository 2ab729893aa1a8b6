# =============================================================================
# eco_shared_pde.tcl  A1 change 1: shared PDE entries match any ASID
# =============================================================================
# Each way's ASID match is ORed with the shared bit of its tag word, read
# from the tag SRAM, in front of the AND of the hit term. The OR gates are
# spare cells of the A0 layout, and only their connections and the wires
# change.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_PITCH_LIMIT) * $dbu}]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Free spare OR gates
# -----------------------------------------------------------------------------
# A spare is free while every input sits on its group's tie net and its
# output drives nothing.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_*_or2x2 [$inst getName]]} { continue }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} { set used 1 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { lappend free $inst }
}
utl::info FLW 960 "[llength $free] free spare OR2 gates"

# -----------------------------------------------------------------------------
# One OR gate a way
# -----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/eco_cells.txt w]
puts $report [format "%-6s %-24s %-20s %-18s %s" Way Instance Cell "Location (um)" Function]
set touched {}

for {set way 0} {$way < 4} {incr way} {
  set match [$block findNet "u_pde.way_asid_match\[$way\]"]
  if {$match eq "NULL"} {
    utl::error FLW 961 "no net u_pde.way_asid_match\[$way\]"
  }

  # The match net has exactly one load, the AND of the hit term
  set loads {}
  foreach iterm [$match getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 962 "way_asid_match\[$way\] has [llength $loads] loads, expected 1"
  }
  set load [lindex $loads 0]

  # Shared bit of the way's tag word: bit 30 of its half of the tag array,
  # whose read data is rd_out on the SRAM and rdata_out on the register file
  set sram [$block findInst "u_pde.u_pde_tag[expr {$way / 2}].u_macro"]
  set bit  [expr {32 * ($way % 2) + 30}]
  set read_pin [$sram findITerm "rd_out\[$bit\]"]
  if {$read_pin eq "NULL"} {
    set read_pin [$sram findITerm "rdata_out\[$bit\]"]
  }
  set shared [$read_pin getNet]
  if {$shared eq "NULL"} {
    utl::error FLW 963 "tag SRAM bit $bit of way $way is not connected"
  }

  # Nearest free spare to the load
  lassign [center [$load getInst]] load_x load_y
  set best ""
  set best_distance 0
  foreach inst $free {
    lassign [center $inst] x y
    set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    utl::error FLW 964 "no free spare OR2 within $::env(SPARE_PITCH_LIMIT) um of way $way"
  }
  set free [lsearch -all -inline -not -exact $free $best]

  set tie [[$best findITerm A] getNet]
  $best setDoNotTouch 0
  [$best findITerm A] disconnect
  [$best findITerm A] connect $match
  [$best findITerm B] disconnect
  [$best findITerm B] connect $shared
  set hit_input [odb::dbNet_create $block "eco_shared_match_$way"]
  $load disconnect
  $load connect $hit_input
  [$best findITerm Y] connect $hit_input
  $best setDoNotTouch 1

  lappend touched $match $shared $hit_input $tie
  lassign [center $best] x y
  puts $report [format "%-6d %-24s %-20s %-18s %s" $way [$best getName] [[$best getMaster] getName] \
    [format "%.2f, %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    "way_asid_match\[$way\] | tag bit $bit, to [[$load getInst] getName]/[[$load getMTerm] getName], [format %.1f [expr {double($best_distance) / $dbu}]] um"]
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Only the touched nets lose their wires. The tie nets lost two pins each.
set touched [lsort -unique $touched]
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

puts $report ""
puts $report "Nets rerouted: [join [lmap net $touched { $net getName }] {, }]"
close $report

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
