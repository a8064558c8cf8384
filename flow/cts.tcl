#==============================================================================
# cts.tcl    Clock wires and macro clock buffers before the tree
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Clock wires
#------------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7 and mostly on M5, which has 19 ohm/um, so it is built against M5.
set_wire_rc -clock -layer M5

#------------------------------------------------------------------------------
# Macro clocks
#------------------------------------------------------------------------------
# Each SRAM clock comes from its own ICGx1 in the wrapper. The gate alone
# gives the 25 fF macro clock pin about 280 ps of slew at the slow corner, so
# it drives the pin through one clock buffer placed on the pin. The gate is
# moved beside the buffer, so that the enable and not the gated clock
# crosses the distance. The tree builder keeps both, legalizes them and
# balances the gate's input with the other gates.
set macro_clock_buffer BUFx8_ASAP7_75t_L
set buffered 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name  [$inst getName]
  set clock [$inst findITerm clk]
  set net   [$clock getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "Macro $name has no clock."
  }

  set gate {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 932 "Macro $name is not clocked by a clock gate."
  }
  if {[llength [$net getITerms]] != 2} {
    utl::error FLW 933 "Gate [$gate getName] of macro $name drives other loads."
  }

  set box [$clock getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  insert_buffer -buffer_cell $macro_clock_buffer \
    -net [get_nets [$net getName]] \
    -load_pins [get_pins $name/clk] \
    -location [list $x $y] \
    -buffer_name ${name}_clock_buffer \
    -net_name ${name}_clock
  incr buffered
}
puts "Macro clocks: $buffered gates buffered with $macro_clock_buffer"
