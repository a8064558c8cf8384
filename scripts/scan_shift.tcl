#!/usr/bin/env tclsh
#==============================================================================
# scan_shift.tcl    Shift simulation of the stitched netlist
#==============================================================================
# usage: tclsh scripts/scan_shift.tcl NETLIST CHAIN_REPORT WORK_DIR

if {[llength $argv] != 3} {
  puts stderr "usage: scan_shift.tcl NETLIST CHAIN_REPORT WORK_DIR"
  exit 2
}
lassign [lmap path $argv {file normalize $path}] netlist chain_report work
set root      [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set threads   [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 4}]
file mkdir $work

proc fail {message} {
  puts "scan_shift: $message"
  puts "SCAN SHIFT FAIL"
  exit 1
}

#------------------------------------------------------------------------------
# Chain report
#------------------------------------------------------------------------------
set chains {}
set file [open $chain_report]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^chain (\d+) (\w+) (\d+)$} $line -> index clock length]} {
    if {$index != [llength $chains]} {
      fail "chain $index is out of order in $chain_report"
    }
    lappend chains [list $clock $length {}]
    continue
  }
  if {[llength $chains] == 0} {
    fail "flop before the first chain line in $chain_report"
  }
  lset chains end 2 end+1 [string trim $line]
}
close $file

set listed [dict create]
foreach chain $chains {
  lassign $chain clock length names
  if {[llength $names] != $length || $length == 0} {
    fail "a chain lists [llength $names] flops against its length $length"
  }
  foreach name $names {
    dict incr listed $name
  }
}

#------------------------------------------------------------------------------
# Scan flops of the netlist
#------------------------------------------------------------------------------
# Every scan flop must be on exactly one chain.
set file [open $netlist]
set text [read $file]
close $file
set scan_flops [regexp -all -inline -line {^\s*SDF\w+\s+\\?(\S+)} $text]
set unchained {}
foreach {match name} $scan_flops {
  if {![dict exists $listed $name]} {
    lappend unchained $name
  }
  dict unset listed $name
}
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}
dict for {name count} $listed {
  fail "$name is listed $count times or is not a scan flop of the netlist"
}
puts "scan_shift: [expr {[llength $scan_flops] / 2}] scan flops in [llength $chains] chains"

#------------------------------------------------------------------------------
# Chain include
#------------------------------------------------------------------------------
set lengths  [lmap chain $chains {lindex $chain 1}]
set clocks   [lmap chain $chains {expr {[lindex $chain 0] eq "reg_clk"}}]
set include  [open $work/scan_shift_chains.svh w]
puts $include "localparam int CHAINS     = [llength $chains];"
puts $include "localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
puts $include "localparam int LENGTH     \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit ON_REG_CLK \[CHAINS\] = '{[join $clocks {, }]};"
puts $include "wire \[MAX_LENGTH-1:0\] state \[CHAINS\];"
set index 0
foreach chain $chains {
  set position 0
  foreach name [lindex $chain 2] {
    puts $include "assign state\[$index\]\[$position\] = dut.\\$name .QN;"
    incr position
  }
  incr index
}
close $include

#------------------------------------------------------------------------------
# Cell models
#------------------------------------------------------------------------------
# The library ships RVT models only. The LVT and SLVT cells behave the same,
# so each file is copied under their names. The sequential models are
# replaced by our own, and the UDP tables in the other files are skipped by
# defining their guards.
set models $flow_home/platforms/asap7/verilog/stdcell
set sources [concat [glob $models/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v] \
  [list $models/empty.v $root/scripts/scan_shift_cells.v]]
set cell_files {}
set guards {}
foreach source $sources {
  set file [open $source]
  set text [read $file]
  close $file
  foreach {match guard} [regexp -all -inline {`define (_udp_def_\w+)} $text] {
    lappend guards -D$guard
  }
  foreach flavour {R L SL} {
    set copy $work/cells_${flavour}_[file tail $source]
    set file [open $copy w]
    puts -nonewline $file [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
    close $file
    lappend cell_files $copy
  }
}

#------------------------------------------------------------------------------
# Build and run
#------------------------------------------------------------------------------
set start [clock seconds]
set build [list verilator --binary -j $threads --top-module scan_shift \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  {*}[lsort -unique $guards] -I$work -Mdir $work/obj -o scan_shift \
  $root/scripts/scan_shift.sv {*}$cell_files \
  {*}[glob $root/rtl/macros/*.sv] $netlist]
if {[catch {exec {*}$build > $work/build.log 2>@1} message]} {
  fail "Verilator build failed, see $work/build.log"
}
puts "scan_shift: built in [expr {[clock seconds] - $start}] s"

set start [clock seconds]
if {[catch {exec $work/obj/scan_shift > $work/run.log 2>@1}]} {
  puts "scan_shift: the simulation stopped with an error"
}
puts "scan_shift: ran in [expr {[clock seconds] - $start}] s"

# Name the flop behind each reported position
set file [open $work/run.log]
set verdict ""
while {[gets $file line] >= 0} {
  if {[regexp {^scan chain (\d+): edge \d+, flop (\d+) } $line -> index position]} {
    append line " ([lindex $chains $index 2 $position])"
  }
  if {[regexp {^SCAN SHIFT (PASS|FAIL)$} $line -> verdict]} continue
  puts $line
}
close $file

if {$verdict ne "PASS"} {
  fail "see $work/run.log"
}
puts "SCAN SHIFT PASS"
