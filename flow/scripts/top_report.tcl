# =============================================================================
# top_report.tcl  Slack, area and clock balance of one top stage
# =============================================================================

# Clock tree delay inside a slice, from its Liberty view, interpolated at the
# input slew. The value is the midpoint of the early and late tables.
proc slice_insertion {corner slew} {
  set stream [open $::env(SLICE_VIEWS)/ptw_slice_$corner.lib]
  set text [read $stream]
  close $stream

  set at [string first "lu_table_template(template_2)" $text]
  regexp -start $at {index_1\("([^"]*)"\)} $text -> index
  set index [split $index ,]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text]
    regexp -start $at {values\("([^"]*)"\)} $text -> values
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set upper [lindex $index $i]
      if {$slew <= $upper} {
        set lower [lindex $index $i-1]
        set share [expr {($slew - $lower) / ($upper - $lower)}]
        set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2}
}

# Midpoint of the early and late rising arrival at a clock pin, in ps
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 965 "no clk arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2}
}

# Stages after the tree read a written SDC, which lacks the helpers for the
# mean clock arrival.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc top_stage_report {stage} {
  set ::clock_tree_built 1
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set reports $::env(REPORTS_DIR)
  set corners [lmap scene [sta::scenes] {$scene name}]

  # ---------------------------------------------------------------------------
  # Slack by corner
  # ---------------------------------------------------------------------------
  set lines {}
  foreach corner $corners {
    set scene [lindex [sta::scenes] [lsearch $corners $corner]]
    lappend lines \
      "Setup WNS $corner (ps)" [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]] \
      "Setup TNS $corner (ps)" [format %.1f [total_negative_slack -max -scene $corner]] \
      "Hold WNS $corner (ps)"  [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }

  # ---------------------------------------------------------------------------
  # Cells and area
  # ---------------------------------------------------------------------------
  # The slices count neither as cells nor as core of this level.
  set cells 0
  set hold_cells 0
  set slvt_cells 0
  set cell_area 0.0
  set sram_area 0.0
  set slice_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      if {[string match fake* [$master getName]]} {
        set sram_area [expr {$sram_area + $area}]
      } else {
        set slice_area [expr {$slice_area + $area}]
      }
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $slice_area}]

  lappend lines \
    "Cells"            $cells \
    "Hold buffers"     $hold_cells \
    "SLVT share (%)"   [format %.1f [expr {100.0 * $slvt_cells / $cells}]] \
    "Cell area (um2)"  [format %.1f $cell_area] \
    "Utilization (%)"  [format %.1f [expr {100 * ($cell_area + $sram_area) / $core_area}]]

  # ---------------------------------------------------------------------------
  # Clock balance against the slices
  # ---------------------------------------------------------------------------
  # A slice's registers see the arrival at its clk pin plus the tree inside
  # it, which its view gives. The top's registers should see about the same.
  set slices [get_cells -filter "ref_name == ptw_slice" *]
  foreach corner $corners {
    set top_mean [mean_clock_arrival clk $corner]
    lappend lines "Top clk mean $corner (ps)" [format %.1f $top_mean]
    foreach slice $slices {
      set pin [get_pins [get_full_name $slice]/clk]
      set at_pin [clock_pin_arrival $pin $corner]
      set inside [slice_insertion $corner [get_property $pin slew_max]]
      set offset [expr {$at_pin + $inside - $top_mean}]
      lappend lines "[get_full_name $slice] $corner (ps)" \
        [format "pin %.1f + inside %.1f, %+.1f against top" $at_pin $inside $offset]
    }
  }

  # ---------------------------------------------------------------------------
  # Summary and paths
  # ---------------------------------------------------------------------------
  set summary [open $reports/top_$stage.txt w]
  foreach {label value} $lines {
    puts $summary [format "%-30s %s" $label $value]
    puts [format "%-30s %s" $label $value]
  }
  close $summary

  set slice_inputs  [get_pins -of_objects $slices -filter "direction == input && name != clk"]
  set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]

  set paths $reports/top_$stage.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 > $paths
  report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $paths
  foreach scene $corners {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format end -digits 1 >> $paths
    report_checks -path_delay min -scenes $scene -format full_clock_expanded -digits 1 >> $paths
  }
  foreach {side scene} {max slow min slow min fast} {
    report_checks -path_delay $side -scenes $scene -to $slice_inputs \
      -format full_clock_expanded -digits 1 >> $paths
    report_checks -path_delay $side -scenes $scene -through $slice_outputs \
      -format full_clock_expanded -digits 1 >> $paths
  }
  foreach scene $corners {
    report_clock_skew -scenes $scene -digits 1 >> $paths
    report_clock_latency -scenes $scene -digits 1 >> $paths
    report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $paths
  }
}
