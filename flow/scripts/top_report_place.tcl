# =============================================================================
# top_report_place.tcl  Placement report with worst path per interface
# =============================================================================

source $::env(FLOW_SCRIPTS)/report_place.tcl

# -----------------------------------------------------------------------------
# Interface pins
# -----------------------------------------------------------------------------
proc ports_of {pattern direction} {
  get_ports -quiet -filter "direction == $direction" $pattern
}

set slices        [get_cells -filter "ref_name == ptw_slice" *]
set slice_inputs  [get_pins -of_objects $slices -filter "direction == input && name != clk"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
set srams         [get_cells -filter "ref_name =~ fake*" *]
set sram_inputs   [get_pins -of_objects $srams -filter "direction == input && name !~ *clk"]
set sram_outputs  [get_pins -of_objects $srams -filter "direction == output"]

set interfaces [list \
  core_in      [list -from [ports_of core_* input]] \
  core_out     [list -to   [ports_of core_* output]] \
  l2_in        [list -from [ports_of l2_* input]] \
  l2_out       [list -to   [ports_of l2_* output]] \
  inv_in       [list -from [ports_of inv_* input]] \
  inv_out      [list -to   [ports_of inv_* output]] \
  apb_in       [list -from [ports_of apb_* input]] \
  apb_out      [list -to   [ports_of apb_* output]] \
  slice_in     [list -to $slice_inputs] \
  slice_out    [list -through $slice_outputs] \
  sram_in      [list -to $sram_inputs] \
  sram_out     [list -through $sram_outputs] \
  clk_internal [list -from [all_registers -clock clk] -to [all_registers -clock clk]]]

# -----------------------------------------------------------------------------
# Worst path table
# -----------------------------------------------------------------------------
# Depth counts the cells between start and end, buffers included. The
# path's pins run from its end back to the clock source.
proc path_row {name path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start [lindex $pins 0]
  set skip 0
  if {[llength $pins] > 2 && [get_property [lindex $pins 1] is_clock]} {
    set start [lindex $pins 1]
    set skip 1
  }
  set depth 0
  foreach pin [lrange $pins 1 end-1] {
    if {[get_property $pin direction] eq "output"} { incr depth }
  }
  format "%-16s %8.1f %8.1f %5d  %s -> %s" $name [expr {[$path_end slack] * 1e12}] \
    [expr {[$path_end data_arrival_time] * 1e12}] [expr {$depth - $skip}] \
    [get_full_name $start] [get_full_name [lindex $pins end]]
}

set table [open $::env(REPORTS_DIR)/top_paths.txt w]
set header [format "%-16s %8s %8s %5s  %s" Interface "Slack" "Arrival" Depth "Start -> end"]
puts $table $header
puts $header
foreach {name options} $interfaces {
  set path_ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    set row [format "%-16s no constrained path" $name]
  } else {
    set row [path_row $name [lindex $path_ends 0]]
  }
  puts $table $row
  puts $row
}
close $table

# -----------------------------------------------------------------------------
# Slice boundary budgets
# -----------------------------------------------------------------------------
# The slice constraints give the top 60% of every boundary path: an input
# of the slice must arrive by then, and the top's logic and setup behind a
# slice output must fit in it, with the uncertainty counted on the slice's
# side. Scan pins are left out, because the shift mode times them.
set clock_period [expr {round([get_property [get_clocks clk] period])}]
set top_share    [expr {round(0.6 * $clock_period)}]
set uncertainty  35

proc worst_pin {pins property order} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} { continue }
    if {$worst eq "" || ($order eq "max" ? $value > [lindex $worst 1] : $value < [lindex $worst 1])} {
      set worst [list [get_full_name $pin] $value]
    }
  }
  return $worst
}

set functional_inputs [lsearch -all -inline -not -regexp \
  [lmap pin $slice_inputs {get_full_name $pin}] {/scan_}]
set functional_outputs [lsearch -all -inline -not -regexp \
  [lmap pin $slice_outputs {get_full_name $pin}] {/scan_}]

lassign [worst_pin [get_pins $functional_inputs] arrival_max max] input_pin arrival
lassign [worst_pin [get_pins $functional_outputs] required_max min] output_pin required
set output_delay [expr {$clock_period - $uncertainty - $required}]

set table [open $::env(REPORTS_DIR)/top_paths.txt a]
foreach row [list \
  [format "%-16s %8.1f %8.1f %5s  %s (arrival against %d ps)" slice_budget_in \
    [expr {$top_share - $arrival}] $arrival - $input_pin $top_share] \
  [format "%-16s %8.1f %8.1f %5s  %s (top logic and setup against %d ps)" slice_budget_out \
    [expr {$top_share - $output_delay}] $output_delay - $output_pin $top_share]] {
  puts $table $row
  puts $row
}
close $table
