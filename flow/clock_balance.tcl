#==============================================================================
# clock_balance.tcl    Late register clock gates raised after the tree
#==============================================================================
# The tree builder balances the inputs of the register clock gates, but not
# the branches behind them. At SS the crossbar's 576 registers came out
# 82 ps later than the mean register arrival, and setup from them into the
# reduction failed by that much. A gate whose registers are later than the
# mean by more than balance_late is taken one buffer up the tree, provided
# its enable keeps balance_enable_slack at the slow corner, since the gate's
# own clock comes earlier too. Times are read with the placement parasitics.

set balance_late         40.0
set balance_enable_slack 60.0

proc clock_root_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} { return {} }
    set cell [[$driver getMaster] getName]
    if {[regexp {^BUF} $cell]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc clock_gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^BUF} $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $cell]} {
        lappend sinks [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      lappend values $arrival
    }
  }
  if {![llength $values]} { return {} }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set block [ord::get_db_block]
set clk_sinks {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[clock_root_port [[$inst findITerm CLK] getNet]] eq "clk"} {
    lappend clk_sinks [get_pins "[$inst getName]/CLK"]
  }
}
set clk_mean [mean_arrival $clk_sinks]

set raised_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  if {[clock_root_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
  set mean [mean_arrival [clock_gate_sinks $inst]]
  if {$mean eq {} || $mean - $clk_mean <= $balance_late} continue
  set enable_slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
  set pin    [$inst findITerm CLK]
  set net    [$pin getNet]
  set driver [$net getFirstDriverInst]
  if {$enable_slack < $balance_enable_slack || $driver eq "NULL" ||
      ![regexp {^BUF} [[$driver getMaster] getName]]} {
    puts [format "Clock balance: %s %.1f ps late, enable slack %.1f ps, left" [$inst getName] \
      [expr {$mean - $clk_mean}] $enable_slack]
    continue
  }
  $pin disconnect
  $pin connect [[$driver findITerm A] getNet]
  if {[llength [$net getITerms]] == 1} {
    lappend unloaded [$driver getName]
  }
  puts [format "Clock balance: %s %.1f ps late, raised one buffer" [$inst getName] [expr {$mean - $clk_mean}]]
  incr raised_gates
}
puts [format "Clock balance: mean register arrival %.1f ps, %d gates raised" $clk_mean $raised_gates]
estimate_parasitics -placement
