#==============================================================================
# clock_balance.tcl    Register clock gates raised or lowered after the tree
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

#------------------------------------------------------------------------------
# Early port-register gates lowered
#------------------------------------------------------------------------------
# Sign-off holds every register on a port path within 5% of the period
# (44.4 ps) of the mean arrival of its clock. The tree builder balances the
# gates' inputs only, and in the second closure attempt the gate of the
# low bits of cluster-in entry 0 clocked its 182 registers 54 ps ahead of the
# mean, all of them over the limit, with 17 ps of spread among them. A
# gate whose port registers arrive on average more than balance_early ahead
# of the clock's mean gets a buffer in front of its clock pin, up to
# balance_delays of them, until that mean is within balance_early.
source [file dirname [info script]]/port_registers.tcl
set balance_early  20.0
set balance_delays 4
set balance_buffer BUFx4_ASAP7_75t_L

set port_set [dict create]
foreach name [port_registers_of $block] {
  dict set port_set [string map {\\ {}} $name] 1
}
set clk_mean [mean_arrival $clk_sinks]
set lowered_gates 0
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  if {[clock_root_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
  set port_sinks [lmap pin [clock_gate_sinks $inst] {
    set pin_name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $port_set [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]} continue
    set pin
  }]
  if {![llength $port_sinks]} continue
  set mean [mean_arrival $port_sinks]
  if {$mean eq {}} continue
  set before [expr {$clk_mean - $mean}]
  set added 0
  while {$clk_mean - $mean > $balance_early && $added < $balance_delays} {
    lassign [$inst getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins "[$inst getName]/CLK"] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name clock_balance_buffer -net_name clock_balance_net
    estimate_parasitics -placement
    incr added
    set mean [mean_arrival $port_sinks]
  }
  if {$added} {
    puts [format "Clock balance: %s, %d port registers %.1f ps early, %d buffers ahead, now %.1f ps" \
      [$inst getName] [llength $port_sinks] $before $added [expr {$clk_mean - $mean}]]
    incr lowered_gates
    incr delay_buffers $added
  }
}
puts [format "Clock balance: %d gates lowered by %d buffers" $lowered_gates $delay_buffers]
