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
if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }
set work $::env(CA_WORK)/liberty_$corner
file mkdir $work
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    if {![file exists $library]} { error "library $library is missing" }
    read_liberty $library
  }
  # The clock gate's when condition passes no edge in a static session;
  # a copy without it keeps the gated leaves timed.
  set library $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set source [open $library]
  set text [read $source]
  close $source
  if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
    error "no clock gate condition found in $library"
  }
  set target [open $work/[file tail $library] w]
  puts -nonewline $target $text
  close $target
  read_liberty $work/[file tail $library]
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(CA_BLOCKS)]} {
  foreach library $::env(CA_BLOCKS) { read_liberty $library }
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
read_verilog $::env(CA_NETLIST)
if {![link_design $::env(CA_TOP)]} { error "$::env(CA_TOP) did not link" }
read_spef $::env(CA_SPEF)
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(CA_SDC)
set_propagated_clock [all_clocks]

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
