#!/usr/bin/env tclsh
#==============================================================================
# reset_xsim.tcl    Four-state reset simulation of the netlist
#==============================================================================
# usage: tclsh scripts/reset_xsim.tcl NETLIST WORK_DIR

if {[llength $argv] != 2} {
  puts stderr "usage: reset_xsim.tcl NETLIST WORK_DIR"
  exit 2
}
lassign [lmap path $argv {file normalize $path}] netlist work
set root      [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
file mkdir $work

proc fail {message} {
  puts "reset_xsim: $message"
  puts "RESET XSIM FAIL"
  exit 1
}

if {![file readable $netlist]} {
  fail "cannot read $netlist"
}

#------------------------------------------------------------------------------
# Cell models
#------------------------------------------------------------------------------
# The library ships RVT models only, and the LVT and SLVT cells behave the
# same, so each file is copied under their names. The UDP tables carry
# include guards, so only the first copy defines them. empty.v gives the
# taps, fill and decap cells of a netlist written from a layout.
set models $flow_home/platforms/asap7/verilog/stdcell
set sources [glob -nocomplain $models/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v $models/empty.v]
if {[llength $sources] != 6} {
  fail "expected 6 cell model files in $models, found [llength $sources]"
}
set cell_files {}
foreach source $sources {
  set file [open $source]
  set text [read $file]
  close $file
  foreach flavour {R L SL} {
    set copy $work/cells_${flavour}_[file tail $source]
    set file [open $copy w]
    puts -nonewline $file [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
    close $file
    lappend cell_files $copy
  }
}

set macro_models [glob -nocomplain $root/rtl/macros/*.sv]
if {[llength $macro_models] == 0} {
  fail "no SRAM models in $root/rtl/macros"
}

#------------------------------------------------------------------------------
# Build
#------------------------------------------------------------------------------
# Icarus ignores specify blocks without -gspecify, so every cell is zero
# delay, and it warns once per edge-sensitive path with ifnone.
set start [clock seconds]
set build [list iverilog -g2012 -s reset_xsim_tb -o $work/reset_xsim.vvp \
  $root/tests/reset_xsim_tb.v {*}$macro_models {*}$cell_files $netlist]
if {[catch {exec {*}$build > $work/build.log 2>@1}]} {
  fail "Icarus build failed, see $work/build.log"
}
puts "reset_xsim: built in [expr {[clock seconds] - $start}] s"

#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------
# Each reset sequence of the bench runs from the unknown state, and each
# must leave every output known from the second release to the end.
set expected {cin_ready fill_ready vout_valid reg_ack scan_out}
set failed 0
foreach sequence {together core_first} {
  set start [clock seconds]
  set log $work/run_$sequence.log
  if {[catch {exec vvp -n $work/reset_xsim.vvp +sequence=$sequence > $log 2>@1}]} {
    fail "the simulation of sequence $sequence stopped with an error, see $log"
  }
  puts "reset_xsim: sequence $sequence ran in [expr {[clock seconds] - $start}] s"

  set verdicts [dict create]
  set ended 0
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {![string match "reset_xsim:*" $line]} continue
    puts $line
    if {[regexp {^reset_xsim: (\w+)\s+(PASS|FAIL)\s} $line -> name verdict]} {
      dict set verdicts $name $verdict
    }
    if {$line eq "reset_xsim: end"} {
      set ended 1
    }
  }
  close $file

  if {!$ended} {
    fail "the simulation of sequence $sequence did not reach its end, see $log"
  }
  foreach name $expected {
    if {![dict exists $verdicts $name]} {
      puts "reset_xsim: $name has no result in sequence $sequence"
      incr failed
    } elseif {[dict get $verdicts $name] ne "PASS"} {
      incr failed
    }
  }
}
if {$failed} {
  puts "RESET XSIM FAIL"
  exit 1
}
puts "RESET XSIM PASS"
