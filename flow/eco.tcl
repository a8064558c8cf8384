#==============================================================================
# eco.tcl    Timing repair on the routed database
#==============================================================================
# Environment: FLOW_VARS, PROJECT_SDC, ECO_DB_IN (routed and filled),
# ECO_SPEF_SLOW and ECO_SPEF_FAST (sign-off's extraction of that layout),
# ECO_DB_OUT and ECO_REPORTS. Times in ps.

set ::env(FLOW_HOME) [file normalize $::env(FLOW_HOME)]
set sdc_file $::env(PROJECT_SDC)
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

#------------------------------------------------------------------------------
# Design, constraints and parasitics
#------------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional mode, with scan_en held at 0 as sign-off holds it.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc report_slack {label} {
  puts [format "ECO %s: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %.1f ps (slow)" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}
report_slack "start"

#------------------------------------------------------------------------------
# Snapshot of connections and locations
#------------------------------------------------------------------------------
proc net_key {net} {
  set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort $terms]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_key $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
# A flip-flop that changes master loses its pin access in the incremental
# detailed route (DRT-1231 on an SE pin in the first trial), so the
# sequential cells keep theirs.
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

remove_fillers
source [file dirname [info script]]/route.tcl
global_route -start_incremental

# The routed nets have no global route to buffer along, so setup is
# repaired by sizing, threshold-voltage swaps and pin swaps alone.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
report_slack "repaired"

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

#------------------------------------------------------------------------------
# Wires of changed nets
#------------------------------------------------------------------------------
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] ||
      [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set rerouted 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_key $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  } else {
    incr unrouted
  }
}
puts "ECO: [dict size $moved] cells new, moved or resized; wires removed from $rerouted changed nets, $unrouted had none"

#------------------------------------------------------------------------------
# Routing, fill and supplies
#------------------------------------------------------------------------------
# The incremental global route counts the detailed wires of the untouched
# nets against its capacity and reports congestion where there is none for
# the detailed router, so it is allowed.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
detailed_route \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
write_db $::env(ECO_DB_OUT)
puts "ECO: written [file tail $::env(ECO_DB_OUT)]"
