#==============================================================================
# clock_groups.tcl    Register clock arrivals by clock gate, and the tree
#                     above the earliest and latest registers
#==============================================================================
# usage: STAGE_DB=FILE.odb FLOW_VARS=vars.tcl CORNER=slow|typical|fast MODE=func|shift \
#          [CLOCK=clk] [TAIL=3] openroad -exit -no_init scripts/clock_groups.tcl
#
# A report, not a check: it explains the spread that scripts/clock_report.tcl
# judges. The database is loaded, extracted and constrained as clock_report
# does it. For each clock gate (and the ungated tree) of CLOCK it prints the
# registers' count and their least, mean and largest late arrival, then the
# TAIL earliest and latest registers with the drivers of their clock pin up
# to the port, each with its cell, arrival, fanout and place. It fails when
# the database holds no register of CLOCK.

proc report {item verdict figure} {
  puts [format "%-20s %-4s  %s" $item $verdict $figure]
  if {$verdict eq "FAIL"} {
    exit 1
  }
}
proc finish {} {
  exit 1
}
set gate_of [dict create]
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {STAGE_DB FLOW_VARS CORNER MODE} {
  if {![info exists env($name)]} {
    report setup FAIL "$name is not set"
    finish
  }
}
foreach name {STAGE_DB FLOW_VARS} {
  if {![file readable $env($name)]} {
    report setup FAIL "cannot read $name $env($name)"
    finish
  }
}
set corner $env(CORNER)
set mode   $env(MODE)
set sdc    $root/constraints/$mode.sdc
if {![file readable $sdc]} {
  report setup FAIL "no constraints for mode $mode ($sdc)"
  finish
}

source $env(FLOW_VARS)
set libraries [dict create \
  slow    [concat $env(WC_NLDM_LIB_FILES) $env(ADDITIONAL_LIBS)] \
  typical [concat $env(TC_NLDM_LIB_FILES) $env(ADDITIONAL_LIBS)] \
  fast    [concat $env(BC_NLDM_LIB_FILES) $env(ADDITIONAL_LIBS)]]
if {![dict exists $libraries $corner]} {
  report setup FAIL "corner $corner is none of [dict keys $libraries]"
  finish
}

source $env(PLATFORM_TCL)
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $env(STAGE_DB)
set block [ord::get_db_block]
puts "clock_groups: [file tail $env(STAGE_DB)], corner $corner, mode $mode"

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------
# A routed database is extracted. A placed one is estimated with clock wires
# on M5, as the tree was built.
source $env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  close [file tempfile spef clock_report.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_wire_rc -clock -layer M5
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# A set_max_transition on clock paths is kept for the slew check below.
set clock_path_limits {}
rename set_max_transition original_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [lindex [lsearch -inline -all -not -glob $args -*] 0]
  }
  return [original_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
rename set_max_transition {}
rename original_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
if {!$routed} {
  estimate_parasitics -placement
}

#------------------------------------------------------------------------------
# Clock network
#------------------------------------------------------------------------------
# Each clock port is traced through buffers, inverters and clock gates. The
# sinks are the flip-flop and macro clock pins.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set kinds [dict create]
set sinks [dict create]
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set name [get_name $clock]
  dict set sinks $name {}
  set nets [list [list [$port getNet] ungated]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net gate
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set cell   [$master getName]
      if {[$master isBlock]} {
        dict set kinds [pin_name $iterm] macro
        dict lappend sinks $name [pin_name $iterm]
      } elseif {[regexp {^ICG} $cell]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        dict set kinds [pin_name $iterm] gate
        set output [output_of $inst]
        dict set kinds [pin_name $output] gate
        lappend nets [list [$output getNet] [$inst getName]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        dict set kinds [pin_name $iterm] buffer
        set output [output_of $inst]
        dict set kinds [pin_name $output] buffer
        lappend nets [list [$output getNet] $gate]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set kinds [pin_name $iterm] register
        dict lappend sinks $name [pin_name $iterm]
        dict set gate_of [pin_name $iterm] [list $name $gate]
      }
    }
  }
}

#------------------------------------------------------------------------------
# Insertion delay and skew
#------------------------------------------------------------------------------

set wanted [expr {[info exists env(CLOCK)] ? $env(CLOCK) : "clk"}]
set tail_count [expr {[info exists env(TAIL)] ? $env(TAIL) : 3}]

proc arrival_of {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return {}
  }
  return $value
}

set groups [dict create]
set arrivals {}
dict for {pin item} $gate_of {
  lassign $item clock gate
  if {$clock ne $wanted} continue
  set value [arrival_of $pin]
  if {$value eq {}} continue
  dict lappend groups $gate $value
  lappend arrivals [list $pin $value $gate]
}
if {![llength $arrivals]} {
  puts "clock_groups FAIL  no timed register of clock $wanted"
  exit 1
}

puts [format "%-28s %-20s %6s %8s %8s %8s" gate cell count min_ps mean_ps max_ps]
set rows {}
dict for {gate values} $groups {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  lappend rows [list $gate [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row gate count least mean most
  set cell -
  if {$gate ne "ungated"} {
    set cell [[[$block findInst $gate] getMaster] getName]
  }
  puts [format "%-28s %-20s %6d %8.1f %8.1f %8.1f" $gate $cell $count $least $mean $most]
}

proc chain {pin} {
  set iterm [$::block findITerm $pin]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      puts "    port [$net getName]"
      return
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    puts [format "    %-36s %-22s %7.1f ps  fanout %4d  at (%.1f, %.1f) um" [$inst getName] \
      [[$inst getMaster] getName] [arrival_of "[$inst getName]/[[$driver getMTerm] getName]"] \
      [expr {[llength [$net getITerms]] - 1}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
}

set sorted [lsort -real -index 1 $arrivals]
foreach {label items} [list earliest [lrange $sorted 0 [expr {$tail_count - 1}]] \
                            latest [lrange [lreverse $sorted] 0 [expr {$tail_count - 1}]]] {
  foreach item $items {
    lassign $item pin value gate
    puts [format "%s %s %.1f ps (gate %s)" $label $pin $value $gate]
    chain $pin
  }
}
puts "clock_groups: [llength $arrivals] registers of $wanted in [dict size $groups] groups"
