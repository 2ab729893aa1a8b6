# =============================================================================
# hold_buffers.tcl  The worst paths through each hold buffer of one level
# =============================================================================
# For every instance named hold<N> in a routed netlist, writes the worst path
# through its input at one corner, behind a line "HOLD_BUFFER name cell", so
# that scripts/path_digest.py can group the buffers by the path they repair.
# The level is timed as its flow timed it: a slice alone with its port
# budgets, the top with the slices' timing views, each with the flow's
# constraints (FLOW_SCAN_FREE set, so scan_en is a timed input).
#
# Settings (environment):
#   HB_TOP       top module
#   HB_NETLIST   routed netlist
#   HB_SPEF      its parasitics
#   HB_SDC       constraints
#   HB_CORNER    SS or FF
#   HB_DELAY     min (hold) or max (setup)
#   HB_BLOCKS    Liberty views of hardened blocks for this corner (optional)
#   HB_OUT       report to write
#   HB_WORK      folder for the Liberty copies
#   HB_CHUNK     "K N": only every Nth buffer from the Kth (optional)

set status FAIL
if {[catch {

foreach name {HB_TOP HB_NETLIST HB_SPEF HB_SDC HB_CORNER HB_DELAY HB_OUT HB_WORK} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set hb_corner $::env(HB_CORNER)
set hb_delay $::env(HB_DELAY)
if {$hb_corner ni {SS FF}} { error "corner $hb_corner is neither SS nor FF" }
if {$hb_delay ni {min max}} { error "HB_DELAY $hb_delay is neither min nor max" }
set work $::env(HB_WORK)/liberty_${hb_corner}_$hb_delay[expr {[info exists ::env(HB_CHUNK)] ? "_[join $::env(HB_CHUNK) _]" : ""}]
file mkdir $work

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries: the kit's releases that the platform reads, one corner
# -----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}_${hb_corner}_nldm_$release.lib.gz
    if {![file exists $library]} { error "library $library is missing" }
    read_liberty $library
  }
  # The clock gate's arcs carry a when condition on ENA and SE that passes no
  # edge under case analysis; a copy without it keeps gated registers timed.
  set library $lib_dir/asap7sc7p5t_SEQ_${vt}_${hb_corner}_nldm_220123.lib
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
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(HB_BLOCKS)]} {
  foreach library $::env(HB_BLOCKS) {
    if {![file exists $library]} { error "block view $library is missing" }
    read_liberty $library
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
if {![file exists $::env(HB_NETLIST)]} { error "netlist $::env(HB_NETLIST) is missing" }
read_verilog $::env(HB_NETLIST)
if {![link_design $::env(HB_TOP)]} { error "$::env(HB_TOP) did not link" }
if {![file exists $::env(HB_SPEF)]} { error "parasitics $::env(HB_SPEF) are missing" }
read_spef $::env(HB_SPEF)
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(HB_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# One path a buffer
# -----------------------------------------------------------------------------
set buffers [get_cells -quiet hold*]
set names {}
foreach cell $buffers {
  set name [get_full_name $cell]
  if {[regexp {^hold[0-9]+$} $name]} { lappend names $name }
}
if {![llength $names]} { error "no hold buffer in $::env(HB_TOP)" }
set names [lsort -dictionary $names]

# HB_CHUNK "K N" keeps every Nth buffer from the Kth, so that N sessions can
# share a level; their reports are joined afterwards.
if {[info exists ::env(HB_CHUNK)]} {
  lassign $::env(HB_CHUNK) chunk chunks
  set kept {}
  for {set index $chunk} {$index < [llength $names]} {incr index $chunks} {
    lappend kept [lindex $names $index]
  }
  set names $kept
}

# Each report goes to a file of its own, read back and appended behind its
# buffer's line.
set hb_out $::env(HB_OUT)
set hb_one $work/one_path.rpt
set target [open $hb_out w]
set missing 0
foreach name $names {
  set cell_name [get_full_name [get_lib_cells -of_objects [get_cells $name]]]
  set pin [get_pins $name/A]
  file delete $hb_one
  report_checks -through $pin -path_delay $hb_delay -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 -group_path_count 1 > $hb_one
  set source [open $hb_one]
  set path_text [read $source]
  close $source
  if {![string match "*Startpoint:*" $path_text]} {
    incr missing
    puts $target "HOLD_BUFFER $name [file tail $cell_name] unconstrained"
    continue
  }
  puts $target "HOLD_BUFFER $name [file tail $cell_name]"
  puts $target $path_text
}
close $target
puts "[llength $names] hold buffers, $missing on no constrained path"

# With hardened blocks, also the worst path into a block pin and out of one,
# in HB_OUT.blocks.rpt, to show whether the blocks' pins need hold buffers
if {[info exists ::env(HB_BLOCKS)] && (![info exists ::env(HB_CHUNK)] || [lindex $::env(HB_CHUNK) 0] == 0)} {
  set blocks {}
  set block_names {}
  foreach library $::env(HB_BLOCKS) {
    set source [open $library]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $source] -> block_name
    close $source
    lappend block_names $block_name
    foreach cell [get_cells -quiet -filter "ref_name == $block_name" *] { lappend blocks $cell }
  }
  if {![llength $blocks]} { error "no instance of $block_names" }
  set block_in  [get_pins -of_objects $blocks -filter "direction == input"]
  set block_out [get_pins -of_objects $blocks -filter "direction == output"]
  set hb_blocks $::env(HB_OUT).blocks.rpt
  report_checks -to $block_in -path_delay $hb_delay -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 -group_path_count 1 > $hb_blocks
  report_checks -from $block_out -path_delay $hb_delay -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 -group_path_count 1 >> $hb_blocks
  puts "[llength $blocks] block instances, paths into and out of their pins in $hb_blocks"
}
set status PASS

} message]} {
  puts "error: $message"
}
puts "$status  hold buffer paths $::env(HB_TOP) $::env(HB_CORNER) $::env(HB_DELAY)"
exit [expr {$status eq "PASS" ? 0 : 1}]
