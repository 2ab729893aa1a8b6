# =============================================================================
# clock_arrivals.tcl  Register clock arrivals of one level and corner
# =============================================================================
# Writes one line a register of clk: its clock pin, its arrival in ps (midway
# between early and late, as the port budgets count it), the clock gate it is
# behind, if any, and its leaf net. The last lines give the mean and the
# budgets' reference pin. Settings (environment): CA_TOP, CA_NETLIST, CA_SPEF,
# CA_SDC, CA_CORNER (SS or FF), CA_BLOCKS (optional), CA_OUT, CA_WORK.

set status FAIL
if {[catch {

foreach name {CA_TOP CA_NETLIST CA_SPEF CA_SDC CA_CORNER CA_OUT CA_WORK} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(CA_CORNER)
source [file join [file dirname [info script]] sta_corner.tcl]
read_corner_libraries $corner $::env(CA_WORK)/liberty_$corner \
  [expr {[info exists ::env(CA_BLOCKS)] ? $::env(CA_BLOCKS) : {}}]
set ::env(FLOW_SCAN_FREE) 1
read_routed_level $::env(CA_TOP) $::env(CA_NETLIST) $::env(CA_SPEF) $::env(CA_SDC)

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  set depth 0
  while {$depth < 40} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] { set driver $candidate }
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    set master [get_full_name [get_lib_cells -of_objects $cell]]
    if {[string match *ICG* $master]} { return [get_full_name $cell] }
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} { return "" }
    incr depth
  }
  return ""
}

lassign [::clock_arrival::measure clk] name pins means
set target [open $::env(CA_OUT) w]
dict for {pin corners} $pins {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set leaf [get_full_name [get_nets -of_objects $pin]]
  puts $target [format "%s\t%.2f\t%s\t%s" [get_full_name $pin] $time [gate_of $pin] $leaf]
}
set reference [at_mean_arrival clk]
puts $target [format "MEAN\t%.2f" [expr {[lindex [dict values $means] 0] * 1e12}]]
puts $target "REFERENCE\t[get_full_name [lindex $reference end]]"
close $target
puts "[dict size $pins] registers of clk"

set status PASS
} message]} {
  puts "ERROR $message"
}
puts "clock arrivals: $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
