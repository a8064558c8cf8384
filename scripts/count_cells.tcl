#==============================================================================
# count_cells.tcl    Cell and flip-flop count of each occ module
#==============================================================================
# Synthesizes the canonical RTLIL of the flow with its hierarchy kept and
# the same cell libraries, so the counts show where the flat netlist's cells
# come from. Logic that flat synthesis shares or removes across module
# boundaries is counted here in each module.

yosys -import

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_rtlil $::env(CELL_COUNT_RTLIL)
hierarchy -check -top occ

synth -top occ -noabc
dfflibmap {*}$liberty_args {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args
opt_clean -purge

#------------------------------------------------------------------------------
# Counts by module
#------------------------------------------------------------------------------
# The front end gives every instance a module of its own (name$path), so the
# counts are summed over the instances of each RTL module.
set totals {}
foreach module [tee -q -s result.string select -list-mod =* =A:liberty_cell %d] {
  set name  [lindex [split $module "\$"] 0]
  set cells [llength [tee -q -s result.string select -list =$module/c:*]]
  set flops [llength [tee -q -s result.string select -list =$module/t:DFF* =$module/t:SDF*]]
  set gates [llength [tee -q -s result.string select -list =$module/t:ICG*]]
  dict update totals $name entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0 0}}] copies sum_cells sum_flops sum_gates
    set entry [list [incr copies] [incr sum_cells $cells] [incr sum_flops $flops] [incr sum_gates $gates]]
  }
}

set report [open $::env(CELL_COUNT_REPORT) w]
puts $report [format "%-20s %8s %8s %8s %8s" module copies cells flops gates]
set all {0 0 0}
foreach name [lsort [dict keys $totals]] {
  lassign [dict get $totals $name] copies cells flops gates
  puts $report [format "%-20s %8d %8d %8d %8d" $name $copies $cells $flops $gates]
  lset all 0 [expr {[lindex $all 0] + $cells}]
  lset all 1 [expr {[lindex $all 1] + $flops}]
  lset all 2 [expr {[lindex $all 2] + $gates}]
}
puts $report [format "%-20s %8s %8d %8d %8d" total "" {*}$all]
close $report
