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
if {$corner ni {SS FF} || $delay ni {min max}} { error "corner $corner or delay $delay unknown" }
set work $::env(SP_WORK)/liberty_$corner
file mkdir $work
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  set library $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set source [open $library]
  set text [read $source]
  close $source
  regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
  set target [open $work/[file tail $library] w]
  puts -nonewline $target $text
  close $target
  read_liberty $work/[file tail $library]
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(SP_BLOCK)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_verilog $::env(SP_NETLIST)
if {![link_design korat_ptw]} { error "korat_ptw did not link" }
read_spef $::env(SP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SP_SDC)
set_propagated_clock [all_clocks]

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
