# =============================================================================
# top_route_post.tcl  Router DRC count after detailed route
# =============================================================================

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 966 "no router DRC report at $drc_report"
}

set stream [open $drc_report]
set text [read $stream]
close $stream
set markers [regexp -all -line {^\s*violation type:} $text]

# A report that holds text but no marker in the known form is not read as clean
if {!$markers && [string trim $text] ne ""} {
  utl::error FLW 967 "router DRC report $drc_report is not empty but has no marker that can be counted"
}

set summary [open $::env(REPORTS_DIR)/top_route.txt w]
puts $summary [format "%-30s %s" "Router DRC markers" $markers]
close $summary

if {$markers} {
  utl::error FLW 968 "$markers router DRC markers after detailed route, see $drc_report"
}
utl::info FLW 969 "detailed route left no DRC markers"
