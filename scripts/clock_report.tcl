#==============================================================================
# clock_report.tcl    Clock skew, insertion delay and slew
#==============================================================================
# usage: STAGE_DB=FILE.odb FLOW_VARS=vars.tcl CORNER=slow|typical|fast MODE=func|shift \
#          openroad -exit -no_init scripts/clock_report.tcl

set slew_limit_ps 60.0
set failures 0

proc report {item verdict figure} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-20s %-4s  %s" $item $verdict $figure]
}

proc finish {} {
  if {$::failures} {
    puts "clock_report: $::failures items failed"
    exit 1
  }
  puts "clock_report: all items passed"
  exit 0
}

#------------------------------------------------------------------------------
# Corner, mode and database
#------------------------------------------------------------------------------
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
puts "clock_report: [file tail $env(STAGE_DB)], corner $corner, mode $mode"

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
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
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
        lappend nets [$output getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        dict set kinds [pin_name $iterm] buffer
        set output [output_of $inst]
        dict set kinds [pin_name $output] buffer
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set kinds [pin_name $iterm] register
        dict lappend sinks $name [pin_name $iterm]
      }
    }
  }
}

#------------------------------------------------------------------------------
# Insertion delay and skew
#------------------------------------------------------------------------------
proc ps {value} {
  return [format %.1f $value]
}

dict for {clock names} $sinks {
  set latencies {}
  set unclocked 0
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr unclocked
      continue
    }
    lappend latencies [list $arrival $name [dict get $kinds $name]]
  }
  if {![llength $latencies]} {
    report latency_$clock NOTE "no sink of $clock is clocked in mode $mode"
    continue
  }
  set registers [lmap entry $latencies { if {[lindex $entry 2] ne "register"} continue; set entry }]
  set macros    [lmap entry $latencies { if {[lindex $entry 2] ne "macro"} continue; set entry }]
  foreach group {registers macros} label {latency_ latency_macros_} {
    set entries [set $group]
    if {![llength $entries]} continue
    set sorted [lsort -real -index 0 $entries]
    set values [lmap entry $entries { lindex $entry 0 }]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    report $label$clock INFO [format "%d sinks, insertion %s min, %s mean, %s max ps, spread %s ps (late %s)" \
      [llength $entries] [ps [lindex $sorted 0 0]] [ps $mean] [ps [lindex $sorted end 0]] \
      [ps [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]] [lindex $sorted end 1]]
  }
  if {$unclocked} {
    report unclocked_$clock NOTE "$unclocked sinks get no $clock edge in mode $mode"
  }
}

puts ""
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

#------------------------------------------------------------------------------
# Slew
#------------------------------------------------------------------------------
# The sign-off limit for ASAP7 clock pins holds at the typical corner. The
# slow and fast corners are reported against it, and judged only against a
# clock-path limit of the constraints.
set worst [dict create]
set over  {}
set clock_path_limit [expr {[llength $clock_path_limits] ? [tcl::mathfunc::min {*}$clock_path_limits] : {}}]
dict for {name kind} $kinds {
  set slew [get_property [get_pins $name] slew_max]
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  set clock_pin [expr {$kind in {register macro} || ($kind eq "gate" && [string match */CLK $name])}]
  if {$clock_pin && $corner eq "typical" && $slew > $slew_limit_ps} {
    lappend over [list $slew $name "limit $slew_limit_ps"]
  }
  if {$clock_path_limit ne {} && $slew > $clock_path_limit} {
    lappend over [list $slew $name "constraint $clock_path_limit"]
  }
}
foreach kind {register macro gate buffer} {
  if {![dict exists $worst $kind]} continue
  lassign [dict get $worst $kind] slew name
  report slew_$kind INFO "worst [ps $slew] ps at $name"
}
set judged [expr {$corner eq "typical" || $clock_path_limit ne {}}]
set limits [expr {$corner eq "typical" ? "$slew_limit_ps ps on clock pins" : ""}]
if {$clock_path_limit ne {}} {
  append limits [expr {$limits eq "" ? "" : ", "}] "$clock_path_limit ps on clock paths"
}
if {!$judged} {
  report slew NOTE "[dict size $kinds] clock-tree pins, no slew limit at the $corner corner"
} elseif {[llength $over]} {
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew name limit
    puts [format "  %7s ps  %s (%s)" [ps $slew] $name $limit]
  }
  report slew FAIL "[llength $over] of [dict size $kinds] clock-tree pins over $limits"
} else {
  report slew PASS "[dict size $kinds] clock-tree pins within $limits"
}

finish
