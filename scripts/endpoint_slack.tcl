# =============================================================================
# endpoint_slack.tcl  Worst setup slack at named endpoints
# =============================================================================
# Writes one line a group: its name, the worst setup slack in ps at SS over
# the pins that its pattern matches, and the number of pins. A group that
# matches no pin or no constrained path fails the run. Settings
# (environment): ES_TOP, ES_NETLIST, ES_SPEF, ES_SDC, ES_BLOCKS (optional),
# ES_GROUPS ({name pattern} pairs), ES_OUT, ES_WORK.

set status FAIL
if {[catch {

foreach name {ES_TOP ES_NETLIST ES_SPEF ES_SDC ES_GROUPS ES_OUT ES_WORK} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
source [file join [file dirname [info script]] sta_corner.tcl]
read_corner_libraries SS $::env(ES_WORK)/liberty_SS \
  [expr {[info exists ::env(ES_BLOCKS)] ? $::env(ES_BLOCKS) : {}}]
read_routed_level $::env(ES_TOP) $::env(ES_NETLIST) $::env(ES_SPEF) $::env(ES_SDC)

set target [open $::env(ES_OUT) w]
foreach {group pattern} $::env(ES_GROUPS) {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} { error "group $group matches no pin ($pattern)" }
  with_output_to_variable text [list report_checks -to $pins -path_delay max -digits 1]
  if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "group $group has no constrained path"
  }
  puts $target [format "%-24s %8.1f ps  %d pins" $group $slack [llength $pins]]
}
close $target

set status PASS
} message]} {
  puts "ERROR $message"
}
puts "endpoint slack: $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
