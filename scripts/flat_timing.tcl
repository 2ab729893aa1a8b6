# =============================================================================
# flat_timing.tcl  Flat setup and hold across the hierarchy
# =============================================================================

set status FAIL
set summary "did not finish"

if {[catch {

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
foreach name {FLAT_TOP FLAT_NETLISTS FLAT_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_WORK} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set top    $::env(FLAT_TOP)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work   $::env(FLAT_WORK)
file mkdir $work

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# One corner a session. With several loaded, a generated or block clock's
# latency mixes them, and the fast view gets the slow clock-to-output.
switch $corner {
  SS      { set checks {max min} }
  FF      { set checks {min} }
  default { error "corner $corner is neither SS nor FF" }
}

# The kit's releases that the platform reads
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    if {![file exists $library]} { error "library $library is missing" }
    read_liberty $library
  }

  # The clock gate's arcs carry a when condition on ENA and SE, and OpenSTA
  # then passes no edge where either is held at 1 by case analysis. Read a
  # copy without it, so that the gated registers stay timed in both modes.
  set library $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file exists $library]} { error "library $library is missing" }
  set source [open $library]
  set text [read $source]
  close $source
  set removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$removed == 0} { error "no clock gate condition found in $library" }
  set copy $work/liberty_${mode}_${corner}/[file tail $library]
  file mkdir [file dirname $copy]
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_liberty $copy
}

# The SRAMs have a typical view only, which the constraints derate.
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file exists $netlist]} { error "netlist $netlist is missing" }
  read_verilog $netlist
}
if {![link_design $top]} { error "$top did not link" }

# Pairs of instance and SPEF, with "-" for the top's own
foreach {instance spef} $::env(FLAT_SPEF) {
  if {![file exists $spef]} { error "parasitics $spef are missing" }
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  if {![file exists $sdc]} { error "constraints $sdc are missing" }
  read_sdc -echo $sdc
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set prefix $work/${mode}_${corner}
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt

# Spare cells and unread macro outputs drive nothing and have no parasitics.
# Any other driver without them means a SPEF that does not fit its netlist.
set source [open $prefix.annotation.rpt]
set missing {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^ (\S+)$} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $pin_name] ne ""} {
    set net [get_nets -quiet $pin_name]
  } else {
    error "unannotated driver $pin_name not found in the design"
  }
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} { lappend missing $pin_name }
}
close $source
if {[llength $missing]} { error "[llength $missing] driven nets have no parasitics, such as [lindex $missing 0]" }

set results {}
set worst 0.0
foreach side $checks {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $prefix.$label.rpt
  set slack [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  if {abs($slack) > 1e10} { error "no constrained $label path" }
  set slack_ps [expr {[sta::time_sta_ui $slack]}]
  set tns_ps [expr {[sta::time_sta_ui $tns]}]
  lappend results [format "%s WNS %.1f ps TNS %.1f ps" $label $slack_ps $tns_ps]
  set worst [expr {min($worst, $slack_ps)}]
}

set summary "$mode $corner: [join $results {, }]"
if {$worst >= 0} { set status PASS }

} message]} {
  set status FAIL
  set summary [expr {[info exists corner] ? "$mode $corner: $message" : $message}]
}

puts "$status  flat timing $summary"
exit [expr {$status eq "PASS" ? 0 : 1}]
