#==============================================================================
# port_registers.tcl    Registers on port paths and the clock port of each
#==============================================================================
# Sourced by clock_balance.tcl after the tree and by eco.tcl on the routed
# database. Sign-off holds the clock arrival of these registers within 5%
# of the period of their clock's mean arrival.

# Clock port of a register, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} break
    set cell [[$driver getMaster] getName]
    if {[regexp {^BUF} $cell]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return {}
}

# Registers behind each input and ahead of each output, through at most a
# few levels of logic, as the ports are registered next to their pins
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc port_registers_of {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk rst_n reg_rst_n scan_en}} continue
    set nets [list [list [$bterm getNet] 0]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
      set nets [lassign $nets item]
      lassign $item net depth
      if {$net eq "NULL" || $depth > 6} continue
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict keys $found]
}
