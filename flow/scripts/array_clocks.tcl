# =============================================================================
# array_clocks.tcl  Register-file clock gates off the clock net
# =============================================================================
# A register file's rclk and wclk come through clock gates beside it. The
# gates' clock pins are taken off the clock net, as an SRAM's clock pin is,
# and the hook after the tree hangs them on one buffer of their own. A
# clock pin without a gate comes off the net itself. Each entry lists the
# macro, the clock net and the pins to connect again.
proc array_clock_gates_off {inst} {
  set net_name ""
  set sinks {}
  foreach clock_pin {rclk wclk} {
    set iterm [$inst findITerm $clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 985 "[$inst getName]/$clock_pin is not connected"
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      set net_name [$net getName]
      lappend sinks [$inst getName]/$clock_pin
      $iterm disconnect
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set net_name [[$gate_clock getNet] getName]
    lappend sinks [$gate getName]/CLK
    $gate_clock disconnect
  }
  utl::info FLW 986 "[$inst getName] clocked through [join $sinks {, }]"
  list [$inst getName] $net_name $sinks
}
