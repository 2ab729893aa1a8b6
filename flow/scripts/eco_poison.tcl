# =============================================================================
# eco_poison.tcl  A1 change 2: poisoned fills fault and set POISON
# =============================================================================
# The nets that the change taps are found from the registers that the RTL
# names, and every assumption about the gates between them is checked, so
# that a different A0 netlist stops the script instead of miswiring it. The
# equivalence check against the patched RTL proves the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_PITCH_LIMIT) * $dbu}]
set hold_target $::env(ECO_HOLD_MARGIN)

set report [open $::env(REPORTS_DIR)/eco_cells.txt w]
puts $report [format "%-24s %-20s %-18s %s" Instance Cell "Location (um)" Function]
set touched {}
set cells_used 0

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------
# Names are matched without the escapes that the database keeps on brackets
proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 970 "[llength $found] registers match $pattern, expected 1"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 971 "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc master_name {inst} {
  [$inst getMaster] getName
}

proc expect_cell {inst pattern what} {
  if {![string match $pattern [master_name $inst]]} {
    utl::error FLW 972 "$what is [$inst getName] ([master_name $inst]), expected $pattern"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [center $inst] x y
  format "%.2f, %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Follows a net through buffers and inverter pairs to the gate inputs it
# reaches, and returns {iterm inverted} for each.
proc gate_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set name [master_name $inst]
    if {[string match {BUF*} $name] || [string match {INV*} $name]} {
      set flip [expr {$inverted ^ [string match {INV*} $name]}]
      lappend found {*}[gate_loads [pin_net $inst Y] $flip]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
set free_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} { continue }
  set used 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}
        && ![string match spare_*_low [[$iterm getNet] getName]]} { set used 1 }
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { lappend free_spares $inst }
}

# A spare flop counts only on a clk leaf that no clock gate drives
proc ungated_clk {inst} {
  set net [pin_net $inst CLK]
  while {1} {
    if {[$net getName] eq "clk"} { return 1 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set source [driver $net]
    if {$source eq ""} { return 0 }
    set cell [master_name [$source getInst]]
    if {![string match {BUF*} $cell] && ![string match {INV*} $cell]} { return 0 }
    set net [pin_net [$source getInst] A]
  }
}

proc take_spare {kind near function} {
  upvar #0 free_spares free_spares report report cells_used cells_used reach reach
  lassign $near x0 y0
  set best ""
  set best_distance 0
  foreach inst $free_spares {
    if {![string match "spare_*_$kind" [$inst getName]]} { continue }
    if {$kind eq "sdfhx1" && ![ungated_clk $inst]} { continue }
    lassign [center $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "no free spare $kind for $function"
  }
  set free_spares [lsearch -all -inline -not -exact $free_spares $best]
  $best setDoNotTouch 0
  puts $report [format "%-24s %-20s %-18s %s" [$best getName] [master_name $best] [location $best] $function]
  incr cells_used
  return $best
}

# Moves an input pin of a spare from its tie net to a signal
proc hook {inst pin net} {
  upvar #0 touched touched
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

# Drives a new net from a spare's output
proc output_net {inst name} {
  upvar #0 touched touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm Y] connect $net
  lappend touched $net
  return $net
}

proc move_load {iterm net} {
  upvar #0 touched touched
  lappend touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# -----------------------------------------------------------------------------
# A0 registers and the nets the change taps
# -----------------------------------------------------------------------------
set fill_error   [register {u_backend.u_memq.fill_error_q$*}]
set ev_l2_error  [register {u_backend.u_memq.ev_l2_error$*}]
set result_error [register {u_backend.u_memq.result_error$*}]
set l2_error     [register {u_regs.l2_error$*}]
set write_bit    [register {u_regs.request_hold\[14\]$*}]
set wdata1_bit   [register {u_regs.request_hold\[1\]$*}]
set wdata0_bit   [register {u_regs.request_hold\[0\]$*}]
set read_bit0    [register {u_regs.response_hold\[0\]$*}]

set poison_port [[$block findBTerm l2_fill_poison] getNet]
if {$poison_port eq "NULL" || [llength [$poison_port getITerms]] != 0} {
  utl::error FLW 974 "l2_fill_poison is expected to be connected to nothing in A0"
}

# fill_error_q reaches the gates of the LLB write, the result_error register
# and the ev_l2_error register, through buffers that repair may have added
# and on more than one pin of a rebuilt gate. All but the event's gate take
# fill_bad in A1.
set error_loads [gate_loads [pin_net $fill_error QN] 1]
set bad_loads {}
set event_loads 0
set error_nets {}
foreach entry $error_loads {
  lassign $entry iterm inverted
  if {$inverted != 0} {
    utl::error FLW 975 "fill_error_q reaches [[$iterm getInst] getName] inverted"
  }
  set out [[$iterm getInst] findITerm Y]
  set into_event 0
  foreach load [gate_loads [$out getNet]] {
    if {[[lindex $load 0] getInst] eq $ev_l2_error} { set into_event 1 }
  }
  if {$into_event} {
    incr event_loads
  } else {
    lappend bad_loads $iterm
  }
  lappend error_nets [$iterm getNet]
}
if {$event_loads != 1 || ![llength $bad_loads]} {
  utl::error FLW 976 "fill_error_q reaches [llength $error_loads] gate pins, of which $event_loads set ev_l2_error"
}

# result_error loads fill_bad under fill_accept: D = ~accept & q | err & accept
set result_gate [[driver [pin_net $result_error D]] getInst]
expect_cell $result_gate {AO32x*} "the result_error input gate"
if {[pin_net $result_gate B1] ni $error_nets} {
  utl::error FLW 977 "the result_error gate does not take fill_error_q on B1"
}
set not_accept [pin_net $result_gate A1]
if {[pin_net $result_gate A2] ne [pin_net $result_gate A3]} {
  utl::error FLW 978 "the result_error gate is not the expected hold multiplexer"
}

# L2_ERROR: D = rst_n & ~clear & q | rst_n & event, with ~clear an OR of
# ~access, ~address match, ~write and ~wdata[1]
set error_gate [[driver [pin_net $l2_error D]] getInst]
expect_cell $error_gate {AO32x*} "the L2_ERROR input gate"
set reset_n [pin_net $error_gate A1]
if {[pin_net $error_gate B1] ne $reset_n} {
  utl::error FLW 979 "the L2_ERROR gate does not take the reset on A1 and B1"
}
set clear_gate ""
foreach pin {A2 A3} {
  set source [[driver [pin_net $error_gate $pin]] getInst]
  if {[string match {OR4x*} [master_name $source]]} { set clear_gate $source }
}
if {$clear_gate eq ""} {
  utl::error FLW 980 "no OR4 of the STATUS clear feeds the L2_ERROR gate"
}
set clear_terms {}
foreach pin {A B C D} {
  set net [pin_net $clear_gate $pin]
  if {$net ne [pin_net $wdata1_bit QN] && $net ne [pin_net $write_bit QN]} { lappend clear_terms $net }
}
if {[llength $clear_terms] != 2} {
  utl::error FLW 981 "the STATUS clear does not take ~wdata\[1\] and ~write besides two terms"
}
lassign $clear_terms not_access not_status

# The read word's bit 0 enters response_hold[0] as D = data & access | q & ~access.
# Where synthesis built that multiplexer otherwise, POISON joins at D, gated
# by access, which leaves the hold term as it is.
# The data term is the AND input that only this gate reads: A1, or A2 and
# A3 together where synthesis put the access select on A1.
set read_gate [[driver [pin_net $read_bit0 D]] getInst]
set read_data {}
if {[string match {AO32x*} [master_name $read_gate]] && [pin_net $read_gate B2] eq $not_access} {
  set data_a1 [pin_net $read_gate A1]
  set data_a2 [pin_net $read_gate A2]
  if {[llength [$data_a1 getITerms]] == 2} {
    set read_data [list [$read_gate findITerm A1]]
  } elseif {$data_a2 eq [pin_net $read_gate A3] && [llength [$data_a2 getITerms]] == 3} {
    set read_data [list [$read_gate findITerm A2] [$read_gate findITerm A3]]
  }
}

# -----------------------------------------------------------------------------
# fill_poison register
# -----------------------------------------------------------------------------
set poison_flop [take_spare sdfhx1 [center $fill_error] "fill_poison register, D from l2_fill_poison"]
hook $poison_flop D $poison_port
set not_poison [pin_net $poison_flop QN]

# fill_bad = fill_error_q | fill_poison
set bad_gate [take_spare nand2x1 [center [[lindex $bad_loads 0] getInst]] "fill_bad = ~(~fill_error_q & ~fill_poison)"]
hook $bad_gate A [pin_net $fill_error QN]
hook $bad_gate B $not_poison
set fill_bad [output_net $bad_gate eco_fill_bad]
foreach iterm $bad_loads { move_load $iterm $fill_bad }

# ev_poison = fill_accept & fill_poison
set event_gate [take_spare nor2x1 [center $result_gate] "ev_poison = ~(~fill_accept | ~fill_poison)"]
hook $event_gate A $not_accept
hook $event_gate B $not_poison
set ev_poison [output_net $event_gate eco_ev_poison]

# -----------------------------------------------------------------------------
# POISON status bit
# -----------------------------------------------------------------------------
set status_flop [take_spare sdfhx1 [center $l2_error] "POISON register"]
set not_status_bit [pin_net $status_flop QN]

set clear_left [take_spare or2x2 [center $clear_gate] "~access | ~STATUS address"]
hook $clear_left A $not_access
hook $clear_left B $not_status
set clear_left_net [output_net $clear_left eco_poison_clear_a]

set clear_right [take_spare or2x2 [center $clear_gate] "~write | ~wdata\[0\]"]
hook $clear_right A [pin_net $write_bit QN]
hook $clear_right B [pin_net $wdata0_bit QN]
set clear_right_net [output_net $clear_right eco_poison_clear_b]

set clear [take_spare nor2x1 [center $status_flop] "poison_clear"]
hook $clear A $clear_left_net
hook $clear B $clear_right_net
set clear_net [output_net $clear eco_poison_clear]

set keep [take_spare nor2x1 [center $status_flop] "POISON & ~poison_clear"]
hook $keep A $not_status_bit
hook $keep B $clear_net
set keep_net [output_net $keep eco_poison_keep]

set next [take_spare or2x2 [center $status_flop] "POISON kept or ev_poison"]
hook $next A $keep_net
hook $next B $ev_poison
set next_net [output_net $next eco_poison_next]

set gated [take_spare and2x2 [center $status_flop] "POISON input, cleared by reset"]
hook $gated A $next_net
hook $gated B $reset_n
set status_d [output_net $gated eco_poison_d]
hook $status_flop D $status_d

# STATUS bit 0 reads POISON
if {[llength $read_data]} {
  set read_term [take_spare nor2x1 [center $read_gate] "STATUS match & POISON"]
  hook $read_term A $not_status
  hook $read_term B $not_status_bit
  set read_term_net [output_net $read_term eco_poison_read]

  set read_or [take_spare or2x2 [center $read_gate] "read word bit 0 | STATUS POISON"]
  hook $read_or A [[lindex $read_data 0] getNet]
  hook $read_or B $read_term_net
  set read_net [output_net $read_or eco_read_bit0]
  foreach iterm $read_data { move_load $iterm $read_net }
} else {
  set read_mask [take_spare or2x2 [center $read_gate] "~STATUS match | ~POISON"]
  hook $read_mask A $not_status
  hook $read_mask B $not_status_bit
  set read_mask_net [output_net $read_mask eco_poison_read_mask]

  set read_term [take_spare nor2x1 [center $read_gate] "access & STATUS match & POISON"]
  hook $read_term A $not_access
  hook $read_term B $read_mask_net
  set read_term_net [output_net $read_term eco_poison_read]

  set read_d [$read_bit0 findITerm D]
  set read_or [take_spare or2x2 [center $read_bit0] "response_hold\[0\] input | STATUS POISON"]
  hook $read_or A [$read_d getNet]
  hook $read_or B $read_term_net
  set read_net [output_net $read_or eco_read_bit0]
  move_load $read_d $read_net
}

# -----------------------------------------------------------------------------
# Hold on the poison input
# -----------------------------------------------------------------------------
# The input reaches its register with no buffer, while A0 put one input and
# three hold buffers on l2_fill_error. Spare buffers are added in front of
# the register until its hold at the fast corner clears the margin.
estimate_parasitics -placement
set poison_d [get_pins [$poison_flop getName]/D]
set buffers 0
while {[get_property $poison_d slack_min] < $hold_target} {
  if {$buffers == 4} {
    utl::error FLW 983 "hold at [$poison_flop getName]/D is [get_property $poison_d slack_min] ps after four spare buffers"
  }
  set buffer [take_spare bufx2 [center $poison_flop] "hold delay on l2_fill_poison"]
  set source [pin_net $poison_flop D]
  [$poison_flop findITerm D] disconnect
  hook $buffer A $source
  hook $poison_flop D [output_net $buffer eco_poison_delay_$buffers]
  incr buffers
  estimate_parasitics -placement
}
utl::info FLW 984 "hold at [$poison_flop getName]/D: [get_property $poison_d slack_min] ps with $buffers spare buffers"

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getName] ni [lmap spare $free_spares { $spare getName }]} {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set touched [lsort -unique $touched]
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

puts $report ""
puts $report "Spare cells used: $cells_used"
puts $report "Nets rerouted: [join [lmap net $touched { $net getName }] {, }]"
close $report

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
