# =============================================================================
# hold_on_setup_paths.tcl  Hold buffers on the worst setup paths
# =============================================================================
# Counts the hold buffers (instances named hold<N>) on the worst setup paths
# at SS, one path an endpoint, and writes the paths that carry any.
# Settings (environment): HS_TOP, HS_NETLIST, HS_SPEF, HS_SDC, HS_BLOCKS
# (optional), HS_COUNT, HS_OUT, HS_WORK.

set status FAIL
if {[catch {

foreach name {HS_TOP HS_NETLIST HS_SPEF HS_SDC HS_COUNT HS_OUT HS_WORK} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
source [file join [file dirname [info script]] sta_corner.tcl]
read_corner_libraries SS $::env(HS_WORK)/liberty_SS \
  [expr {[info exists ::env(HS_BLOCKS)] ? $::env(HS_BLOCKS) : {}}]
read_routed_level $::env(HS_TOP) $::env(HS_NETLIST) $::env(HS_SPEF) $::env(HS_SDC)

with_output_to_variable text [list report_checks -path_delay max -group_path_count $::env(HS_COUNT) \
  -endpoint_path_count 1 -digits 1]
# Each path group gives its own worst paths; the worst over all groups count
set ranked {}
foreach path [regexp -all -inline {Startpoint: .*?slack \((?:MET|VIOLATED)\)} $text] {
  if {![regexp {([-0-9.]+)\s+slack} $path -> slack]} { error "a path without slack" }
  lappend ranked [list $slack $path]
}
if {[llength $ranked] < $::env(HS_COUNT)} {
  error "[llength $ranked] setup paths reported, $::env(HS_COUNT) asked for"
}
set paths [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(HS_COUNT) - 1}]] { lindex $entry 1 }]

set target [open $::env(HS_OUT) w]
set carrying 0
set buffers 0
foreach path $paths {
  set found [regexp -all -inline {\mhold[0-9]+/Y} $path]
  if {[llength $found]} {
    incr carrying
    incr buffers [llength $found]
    regexp {Startpoint: (\S+)} $path -> from
    regexp {Endpoint: (\S+)} $path -> to
    regexp {([-0-9.]+)\s+slack} $path -> slack
    puts $target "$from -> $to: [llength $found] hold buffers, slack $slack ps"
  }
}
puts $target "[llength $paths] worst setup paths at SS: $carrying carry $buffers hold buffers"
close $target
puts "[llength $paths] worst setup paths at SS: $carrying carry $buffers hold buffers"

set status PASS
} message]} {
  puts "ERROR $message"
}
puts "hold buffers on setup paths: $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
