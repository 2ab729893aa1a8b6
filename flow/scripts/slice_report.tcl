# =============================================================================
# slice_report.tcl  Slack, area and clock report of one stage
# =============================================================================

proc slice_stage_report {stage} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set reports $::env(REPORTS_DIR)

  # ---------------------------------------------------------------------------
  # Slack by corner
  # ---------------------------------------------------------------------------
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {side label} {max "Setup WNS" min "Hold WNS"} {
      set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend lines "$label $name (ps)" [format %.1f $slack]
    }
  }

  # The A1 change puts an OR gate in front of these registers
  set hit_slack none
  set hit_pins [get_pins -quiet $::env(HIT_VECTOR_PATTERN)/D]
  if {[llength $hit_pins]} {
    set hit_slack [format %.1f [tcl::mathfunc::min {*}[lmap pin $hit_pins {
      get_property $pin slack_max
    }]]]
  }
  lappend lines "Hit vector slack (ps)" $hit_slack
  if {$hit_slack eq "none" || $hit_slack < 150} {
    utl::warn FLW 985 "$stage: hit-vector setup slack $hit_slack ps is under the 150 ps kept for the A1 change"
  }

  # ---------------------------------------------------------------------------
  # Cells and area
  # ---------------------------------------------------------------------------
  set cells 0
  set hold_cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  lappend lines \
    "Cells"            $cells \
    "Hold buffers"     $hold_cells \
    "Cell area (um2)"  [format %.1f $cell_area] \
    "Utilization (%)"  [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]

  # ---------------------------------------------------------------------------
  # Summary and paths
  # ---------------------------------------------------------------------------
  set summary [open $reports/slice_$stage.txt w]
  foreach {label value} $lines {
    puts $summary [format "%-26s %s" $label $value]
    puts [format "%-26s %s" $label $value]
  }
  close $summary

  set paths $reports/slice_$stage.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $paths
  report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $paths
  foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format end -digits 1 >> $paths
    report_checks -path_delay min -scenes $scene -format full_clock_expanded -digits 1 >> $paths
  }
  if {[llength $hit_pins]} {
    report_checks -path_delay max -scenes slow -to $hit_pins -digits 1 >> $paths
  }
  foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $paths
    report_clock_latency -scenes $scene -digits 1 >> $paths
  }
}
