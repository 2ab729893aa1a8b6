# =============================================================================
# sta_corner.tcl  Libraries and layout of one corner for static timing
# =============================================================================

# $corner: SS or FF, $work: folder for the clock gate's Liberty copies,
# $blocks: Liberty views of hardened blocks for this corner
proc read_corner_libraries {corner work {blocks {}}} {
  if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }
  file mkdir $work
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      set library $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
      if {![file exists $library]} { error "library $library is missing" }
      read_liberty $library
    }

    # The clock gate's when condition passes no edge in a static session;
    # a copy without it keeps the gated registers timed.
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
  foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  foreach library $blocks {
    if {![file exists $library]} { error "block view $library is missing" }
    read_liberty $library
  }
}

# Netlist, parasitics and constraints after the tree
proc read_routed_level {top netlist spef sdc} {
  foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} { error "$file is missing" }
  }
  read_verilog $netlist
  if {![link_design $top]} { error "$top did not link" }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
