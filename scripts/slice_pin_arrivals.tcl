# =============================================================================
# slice_pin_arrivals.tcl  Earliest data at the slices' input pins
# =============================================================================
# Writes, for each input pin of each slice at the top, the earliest (min)
# or latest (max) data arrival at one corner and the slice's clock pin
# arrival on the same check, in ps. The slice's own minimum input delay must
# stay below the earliest arrival less the clock pin's, less the slice's
# internal latency to its budget reference. Settings (environment):
# SP_NETLIST, SP_SPEF, SP_SDC, SP_BLOCK (the slice's view of the corner),
# SP_CORNER (SS or FF), SP_DELAY (min or max), SP_OUT, SP_WORK.

set status FAIL
if {[catch {

foreach name {SP_NETLIST SP_SPEF SP_SDC SP_BLOCK SP_CORNER SP_DELAY SP_OUT SP_WORK} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(SP_CORNER)
set delay $::env(SP_DELAY)
if {$delay ni {min max}} { error "delay $delay is neither min nor max" }
source [file join [file dirname [info script]] sta_corner.tcl]
read_corner_libraries $corner $::env(SP_WORK)/liberty_$corner [list $::env(SP_BLOCK)]
read_routed_level korat_ptw $::env(SP_NETLIST) $::env(SP_SPEF) $::env(SP_SDC)

proc arrival_of {text} {
  if {[regexp {([-0-9.]+)\s+data arrival time} $text -> time]} { return $time }
  return ""
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set target [open $::env(SP_OUT) w]
foreach slice [get_cells u_slice*] {
  set slice_name [get_full_name $slice]
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[regexp {/clk$} $pin_name]} { continue }
    with_output_to_variable text [list report_checks -to $pin -path_delay $delay -digits 2 -format full_clock_expanded]
    set time [arrival_of $text]
    set clock ""
    regexp "(\[-0-9.\]+) \\^ $slice_name/clk \\(" $text -> clock
    if {$time eq ""} { set time unconstrained }
    puts $target "$pin_name\t$time\t$clock"
  }
}
close $target

set status PASS
} message]} {
  puts "ERROR $message"
}
puts "slice pin arrivals: $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
