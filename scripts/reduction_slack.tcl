#==============================================================================
# reduction_slack.tcl    Worst setup slack at SS of the reduction stages,
#                        the verdict write and the bank read
#==============================================================================
# usage: STAGE_DB=FILE.odb SPEF=FILE.spef FLOW_VARS=vars.tcl \
#          PROJECT_SDC=constraints/func.sdc [GROUPS="label pattern ..."] \
#          openroad -exit -no_init scripts/reduction_slack.tcl
#
# A report, not a check: it reads the last cycles of the reduction, which
# move with the crossbar (design review, R20), in the setup timing at SS.
# The database is read with the slow corner's Liberty, the given extraction
# and the functional constraints with the clock propagated. For each group
# of registers (label and name pattern) it prints the count of D endpoints
# and the worst slack with its endpoint, then the design's worst slack. It
# fails when a variable or file is missing, or when a group has no timed
# endpoint.

proc fail {message} {
  puts "reduction_slack FAIL  $message"
  exit 1
}
foreach name {STAGE_DB SPEF FLOW_VARS PROJECT_SDC} {
  if {![info exists env($name)]} {
    fail "$name is not set"
  }
  if {![file readable $env($name)]} {
    fail "cannot read $name $env($name)"
  }
}
if {![info exists env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set groups {
  "first reduction stage (slot_maximum)" {gen_lane*u_reduce.slot_maximum*}
  "second reduction stage (row_maximum)" {gen_lane*u_reduce.row_maximum*}
  "verdict write (u_verdict.culled)"     {u_verdict.culled*}
  "bank read into the slot registers"    {u_crossbar.quad*}
}
if {[info exists env(GROUPS)]} {
  set groups $env(GROUPS)
}

set ::env(FLOW_HOME) [file normalize $::env(FLOW_HOME)]
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(STAGE_DB)
read_spef -corner slow $::env(SPEF)
# The project SDC leaves the clock ideal until the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set failed 0
foreach {label pattern} $groups {
  set worst 1e30
  set count 0
  set where ""
  foreach pin [get_pins -quiet -hierarchical "$pattern/D"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    incr count
    if {$slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts [format "reduction_slack %-40s FAIL  no timed endpoint matches %s/D" $label $pattern]
    set failed 1
    continue
  }
  puts [format "reduction_slack %-40s %4d endpoints, worst %+.1f ps at %s" $label $count $worst $where]
}
puts [format "reduction_slack design worst setup %+.1f ps" [worst_slack -max]]
if {$failed} {
  exit 1
}
