#==============================================================================
# views_compare.tcl    Port timing of the block against its model
#==============================================================================
# usage: VIEWS_TIMED=block VIEWS_DB=6_final.odb FLOW_VARS=vars.tcl CORNER=SS|TT|FF
#          VIEWS_SDC=FILE.sdc VIEWS_DIR=DIR openroad -exit -no_init flow/views_compare.tcl
#        VIEWS_TIMED=model CORNER=SS|TT|FF VIEWS_DIR=DIR [VIEWS_MODEL=FILE.lib]
#          sta -no_splash -exit flow/views_compare.tcl
#
# The block is timed first and its figures are written to a table, which
# the model's run then reads. The model is linked in a wrapper netlist
# without a technology, which sta allows and openroad does not.

set timed   $env(VIEWS_TIMED)
set corner  $env(CORNER)
set views   $env(VIEWS_DIR)
set reports $views/reports
set table   $reports/block_$corner.tsv
set wrapper $reports/occ_top.v
set load_ff 5.0   ;# the load that func.sdc puts on every output
file mkdir $reports

#------------------------------------------------------------------------------
# Port groups
#------------------------------------------------------------------------------
set groups {
  input  "cluster in"    clk     {cin_valid* cin_data*}
  input  "tile fill"     clk     {fill_valid fill_data* fill_addr* fill_beat*}
  input  "verdict out"   clk     {vout_ready}
  input  "register port" reg_clk {reg_req reg_we reg_addr* reg_wdata*}
  input  "scan 0 to 6"   clk     {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  input  "scan 7"        reg_clk {scan_in[7]}
  output "cluster in"    clk     {cin_ready}
  output "tile fill"     clk     {fill_ready}
  output "verdict out"   clk     {vout_valid* vout_data*}
  output "register port" reg_clk {reg_ack reg_rdata*}
  output "scan 0 to 6"   clk     {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  output "scan 7"        reg_clk {scan_out[7]}
}

#------------------------------------------------------------------------------
# Design at the corner
#------------------------------------------------------------------------------
# Both are timed as the model's arcs count: from the clock's edge at its
# port, with no driving cell, no uncertainty and zero port delays. The
# block's constraints are read before its clocks are propagated, so that
# its port delays take no reference pin and can be replaced.
if {$timed eq "block"} {
  source $env(FLOW_VARS)
  source $env(PLATFORM_TCL)
  set libraries [dict create \
    SS $env(WC_NLDM_LIB_FILES) \
    TT $env(TC_NLDM_LIB_FILES) \
    FF $env(BC_NLDM_LIB_FILES)]
  foreach lib [concat [dict get $libraries $corner] $env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_db $env(VIEWS_DB)
  read_spef $views/occ_$corner.spef
  set ::env(SIGNOFF_MODE) func
  source $env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]

  # Wrapper for the model's run
  set ports [lmap term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    list [$term getName] [string tolower [$term getIoType]]
  }]
  set buses [dict create]
  foreach port $ports {
    lassign $port name direction
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    dict set buses $base direction $direction
    if {$bit ne ""} {
      dict set buses $base high [expr {max($bit, [expr {[dict exists $buses $base high] ? [dict get $buses $base high] : 0}])}]
    }
  }
  set file [open $wrapper w]
  puts $file "module occ_top ([join [dict keys $buses] {, }]);"
  dict for {base bus} $buses {
    set range [expr {[dict exists $bus high] ? "\[[dict get $bus high]:0\] " : ""}]
    puts $file "  [dict get $bus direction] $range$base;"
  }
  puts $file "  occ u_occ ([join [lmap base [dict keys $buses] { string cat .$base ( $base ) }] {, }]);"
  puts $file "endmodule"
  close $file
} else {
  set model [expr {[info exists env(VIEWS_MODEL)] ? $env(VIEWS_MODEL) : "$views/occ_$corner.lib"}]
  read_liberty $model
  read_verilog $wrapper
  link_design occ_top
  set file [open $table]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "clock"} {
      create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
    }
  }
  close $file
  set_propagated_clock [all_clocks]
  set_load $load_ff [all_outputs]
}

foreach {direction group clock patterns} $groups {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_output_delay 0 -clock $clock [get_ports $patterns]
  }
}

#------------------------------------------------------------------------------
# Figures
#------------------------------------------------------------------------------
# Inputs give setup and hold as the model's constraints, outputs the latest
# and earliest clock-to-output, and the block's clocks their latency at the
# registers.
proc finite {values} {
  return [lmap value $values { if {![string is double -strict $value] || abs($value) > 1e20} continue; set value }]
}

proc figures {} {
  set found {}
  foreach {direction group clock patterns} $::groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
      set pin  [sta::get_port_pin_error pin $port]
      set name [get_full_name $port]
      if {$direction eq "input"} {
        foreach kind {setup hold} side {max min} {
          set slack [finite [get_property $pin slack_$side]]
          if {![llength $slack]} continue
          dict set found $group $kind $name [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        }
      } else {
        foreach kind {latest earliest} side {max min} {
          set arrivals [finite [list [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]]
          if {![llength $arrivals]} continue
          dict set found $group $kind $name [tcl::mathfunc::$side {*}$arrivals]
        }
      }
    }
  }
  if {$::timed eq "block"} {
    foreach clock {clk reg_clk} {
      set pins [all_registers -clock [get_clocks $clock] -clock_pins]
      foreach side {min max} {
        set arrivals [finite [lmap pin $pins { get_property $pin arrival_${side}_rise }]]
        dict set found latency $side $clock [tcl::mathfunc::$side {*}$arrivals]
      }
    }
  }
  return $found
}

if {$timed eq "block"} {
  set derated [figures]
  unset_timing_derate
  set nominal [figures]
  set file [open $table w]
  foreach clock {clk reg_clk} {
    puts $file [join [list clock $clock [get_property [get_clocks $clock] period]] \t]
  }
  dict for {group kinds} $nominal {
    dict for {kind ports} $kinds {
      dict for {name value} $ports {
        puts $file [join [list figure $group $kind $name [format %.3f [dict get $derated $group $kind $name]] [format %.3f $value]] \t]
      }
    }
  }
  close $file
  puts "views_compare: block figures at $corner written to $table"
  exit 0
}

#------------------------------------------------------------------------------
# Model against block
#------------------------------------------------------------------------------
# The model's clock latency is read from its clock-tree arcs, rising edge.
set modelled [figures]
set file [open $model]
set text [read $file]
close $file
foreach clock {clk reg_clk} {
  foreach side {min max} {
    set pattern [string map [list CLOCK $clock SIDE $side] {pin\("CLOCK"\).*?timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path arc on $clock in $model"
    }
    dict set modelled latency $side $clock $value
  }
}

# Setup, hold and latency must agree to the tolerance. The model's
# clock-to-output carries the wire from each output buffer to its port as
# pin capacitance in place of a delay, and it has one table for early and
# late, so the earliest is only reported. The bound on the latest catches a
# model of another corner, which lies 20% or more away.
set tolerance_ps  0.5
set tolerance_pct 10.0

set file [open $table]
set rows [lmap line [split [read $file] \n] { if {[lindex $line 0] ne "figure"} continue; lrange [split $line \t] 1 end }]
close $file

set compared [dict create]
set failures 0
foreach row $rows {
  lassign $row group kind name derated nominal
  if {![dict exists $modelled $group $kind $name]} {
    puts "views_compare: the model has no $kind figure for $name"
    incr failures
    continue
  }
  set value [dict get $modelled $group $kind $name]
  set diff  [expr {$value - $nominal}]
  set bound [expr {$kind eq "latest" ? abs($nominal) * $tolerance_pct / 100 : $tolerance_ps}]
  dict set compared $group $kind $name [list $derated $nominal $value $diff]
  if {$kind ne "earliest" && abs($diff) > $bound} {
    incr failures
    puts [format "views_compare: %s %s %s differs by %.2f ps, over %.2f" $name $group $kind $diff $bound]
  }
}

# Every figure of both sides goes to a table of its own, from which
# scripts/views_tables.py writes the tables of the views record.
set file [open $reports/compared_$corner.tsv w]
puts $file [join {group kind port derated nominal model diff} \t]
dict for {group kinds} $compared {
  dict for {kind names} $kinds {
    dict for {name figures} $names {
      puts $file [join [list $group $kind $name {*}[lmap figure $figures { format %.3f $figure }]] \t]
    }
  }
}
close $file

# Each group is shown by its worst port, with the largest difference of
# any of its ports.
puts [format "%-6s %-14s %-9s %-18s %9s %9s %9s %8s %8s" corner group kind port derated nominal model diff largest]
proc show {group kind} {
  if {![dict exists $::compared $group $kind]} {
    puts [format "%-6s %-14s %-9s %s" $::corner $group $kind "no timed path"]
    return
  }
  set shown   ""
  set largest 0.0
  dict for {name figures} [dict get $::compared $group $kind] {
    lassign $figures derated nominal value diff
    if {abs($diff) > abs($largest)} {
      set largest $diff
    }
    if {$shown eq ""} {
      set shown [list $name {*}$figures]
    } elseif {$kind eq "earliest" ? $nominal < [lindex $shown 2] : $nominal > [lindex $shown 2]} {
      set shown [list $name {*}$figures]
    }
  }
  lassign $shown name derated nominal value diff
  puts [format "%-6s %-14s %-9s %-18s %9.1f %9.1f %9.1f %8.2f %8.2f" $::corner $group $kind $name $derated $nominal $value $diff $largest]
}
foreach {direction group clock patterns} $groups {
  foreach kind [expr {$direction eq "input" ? {setup hold} : {latest earliest}}] {
    show $group $kind
  }
}
foreach side {min max} {
  dict for {clock figures} [dict get $compared latency $side] {
    lassign $figures derated nominal value diff
    puts [format "%-6s %-14s %-9s %-18s %9.1f %9.1f %9.1f %8.2f" $corner latency $side $clock $derated $nominal $value $diff]
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "views_compare $verdict  [file tail $model] at $corner: [llength $rows] figures, $failures over the tolerance, earliest clock-to-output not judged"
if {$failures} {
  exit 1
}
