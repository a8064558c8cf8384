#==============================================================================
# eco_swap.tcl    Slew and hold repair of the ECO stage's routed database
#                 by threshold-voltage swaps, which leave the wires as they are
#==============================================================================
# Environment: FLOW_HOME, FLOW_VARS, SWAP_SDC_DIR (the folder of func.sdc and
# shift.sdc), SWAP_DB (read and written in place), SWAP_REPORTS,
# SWAP_SLEW_LIMIT and SWAP_HOLD_MARGIN (ps).
#
# The ECO stage chooses its hold buffers before their nets have wires, so it
# times their loads without wire (EST-0027). In the register-port fix's
# layout run, hold13993 (HB4xp67_ASAP7_75t_L) drove a scan input and an
# inverter, and after the reroute its net read 326.6 to 328.4 ps at SS in
# sign-off, over Liberty's 320 ps. This stage extracts the routed database,
# times it at SS with scan_en free, as sign-off judges slew, and gives the
# driver of each net with a pin over SWAP_SLEW_LIMIT the super-low-threshold
# twin of its cell (_L to _SL). The twins have the same outline and pins, so
# no wire changes and the database needs no new route. The result is then
# timed at SS and FF in the functional and the shift mode, each corner and
# mode in a session of its own, since a swapped hold buffer on a scan input
# is timed for hold only in shift. A swap changes the paths through the
# swapped cell and, by its input capacitance, those through the drivers of
# its inputs, so the slack at those cells' outputs is judged; the design's
# worst slack is reported beside it. Two limits of such a session: in
# shift, OpenSTA passes no edge through a clock gate whose test enable is
# held at 1, so the registers behind gates are untimed there (sign-off
# times them); and the shift mode's port budgets came out up to 17 ps
# tighter on scan_in paths than in sign-off. A corner and mode that times
# no path through the swapped cells is reported as such; at least one must
# time one. In the register-port fix's run the swap of hold13993 left
# 157.1 ps of hold at SS and 79.9 ps at FF through it in the functional
# mode (its delay serves a bank's address pin) and brought the pins of its
# net to 283.6 ps.
#
# Hold is then read at FF in the functional mode, in a session of its own.
# The ECO stage repairs hold to 10 ps before its reroute, but times a new
# clock leaf without wire: in the candidate 1.1.2 run the reroute took the
# chip enable of bank 0, whose clock gate it had moved to a new leaf, to
# -2.9 ps. For each endpoint under SWAP_HOLD_MARGIN, the cells of its worst
# path, delay cells first and then the rest in path order, take their
# regular-threshold twin (_L to _R), one a path and round, which is slower
# with the same outline and pins, until the endpoint reaches the margin.
#
# No session that extracts the layout writes the database: extract_parasitics
# drops the detailed router's patch shapes from the wires. A first version
# of this stage wrote the database after its extraction and lost all
# 100,791 patches of the candidate 1.1.2 layout, which sign-off then read as
# 25,086 V1 enclosure markers and 8 wires missing from the GDS. The swaps
# are therefore listed, and a session of their own that only reads the
# database applies them and writes it.
#
# The stage fails when a driver over the limit has no faster twin, when a
# pin is still over the limit after the swaps, or when setup or hold is
# negative at those outputs at a corner and mode after them, or when an
# endpoint is still under 0 ps of hold at FF. A database that needs no swap
# is left as it is.

set ::env(FLOW_HOME) [file normalize $::env(FLOW_HOME)]
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

# The database, its extraction and one mode's constraints at one corner.
proc load_corner {corner mode} {
  set files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach lib $::env($files) {
    read_liberty $lib
  }
  read_db $::env(SWAP_DB)
  read_spef $::env(SWAP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SWAP_SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SWAP_SPEF)
}

# The twin of a cell at another threshold voltage, or NULL.
proc twin {master from to} {
  if {![regexp "^(.*)_ASAP7_75t_$from\$" [$master getName] -> base]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
}

#------------------------------------------------------------------------------
# Swaps applied
#------------------------------------------------------------------------------
# Run with SWAP_APPLY, a file of swaps, one "instance master" a line.
if {[info exists ::env(SWAP_APPLY)]} {
  read_db $::env(SWAP_DB)
  set block [ord::get_db_block]
  set count 0
  set file [open $::env(SWAP_APPLY)]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      error "cannot give $name the master $master_name"
    }
    incr count
  }
  close $file
  write_db $::env(SWAP_DB)
  puts "ECO swap apply: $count cells"
  exit
}

#------------------------------------------------------------------------------
# Timing of one corner and mode
#------------------------------------------------------------------------------
# Run with SWAP_CORNER (slow or fast), SWAP_MODE (func or shift), SWAP_SPEF
# and SWAP_CELLS (a file of the swapped instances, one a line) set. The
# judged pins are the outputs of the swapped cells and of the drivers of
# their inputs.
if {[info exists ::env(SWAP_CORNER)]} {
  load_corner $::env(SWAP_CORNER) $::env(SWAP_MODE)
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set block [ord::get_db_block]
  set pins [dict create]
  set file [open $::env(SWAP_CELLS)]
  foreach line [split [string trim [read $file]] \n] {
    set name [lindex $line 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      } elseif {[$iterm isInputSignal]} {
        set upstream [[$iterm getNet] getFirstDriverInst]
        if {$upstream eq "NULL"} continue
        foreach out [$upstream getITerms] {
          if {[$out isOutputSignal] && [$out getNet] eq [$iterm getNet]} {
            dict set pins "[$upstream getName]/[[$out getMTerm] getName]" 1
          }
        }
      }
    }
  }
  close $file
  set setup {}
  set hold {}
  foreach name [dict keys $pins] {
    foreach {list property} {setup slack_max hold slack_min} {
      set slack [get_property [get_pins $name] $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} { lappend $list $slack }
    }
  }
  set label "ECO swap corner $::env(SWAP_CORNER) mode $::env(SWAP_MODE)"
  if {![llength $setup] || ![llength $hold]} {
    puts [format "%s: no timed path through the swapped cells; design setup WNS %.1f ps, hold WNS %.1f ps" \
      $label [worst_slack -max] [worst_slack -min]]
    exit
  }
  puts [format "%s: setup %.1f ps, hold %.1f ps through the swapped cells; design setup WNS %.1f ps, hold WNS %.1f ps" \
    $label [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] [worst_slack -max] [worst_slack -min]]
  exit
}

#------------------------------------------------------------------------------
# Hold at FF
#------------------------------------------------------------------------------
# Run with SWAP_HOLD (the file for the swapped instances) and SWAP_SPEF set.
if {[info exists ::env(SWAP_HOLD)]} {
  load_corner fast func
  set margin $::env(SWAP_HOLD_MARGIN)
  set swapped [dict create]
  set stuck [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $stuck $end]} continue
      set delays {}
      set others {}
      foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
        if {[dict exists $swapped $inst]} continue
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF|ICG)} [$master getName]] || [twin $master L R] eq "NULL"} continue
        if {[regexp {^HB} [$master getName]]} {
          if {[lsearch -exact $delays $inst] < 0} { lappend delays $inst }
        } elseif {[lsearch -exact $others $inst] < 0} {
          lappend others $inst
        }
      }
      set candidates [concat $delays $others]
      if {![llength $candidates]} {
        dict set stuck $end 1
        puts [format "ECO swap: hold at %s %.1f ps, no cell left to swap" $end [get_property $path slack]]
        continue
      }
      set inst [lindex $candidates 0]
      set from [[$inst getMaster] getName]
      $inst swapMaster [twin [$inst getMaster] L R]
      dict set swapped $inst 1
      incr changed
      puts [format "ECO swap: round %d, hold at %s %.1f ps: %s %s to %s" $round $end \
        [get_property $path slack] [$inst getName] $from [[$inst getMaster] getName]]
    }
    if {!$changed} break
  }
  set left [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  foreach path $left {
    puts [format "ECO swap: hold at %s %.1f ps after the swaps" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  set file [open $::env(SWAP_HOLD) w]
  foreach inst [dict keys $swapped] { puts $file [list [$inst getName] [[$inst getMaster] getName]] }
  close $file
  puts [format "ECO swap hold: %d cells swapped, hold WNS %.1f ps at FF" [dict size $swapped] [worst_slack -min]]
  exit
}

#------------------------------------------------------------------------------
# Slew at SS
#------------------------------------------------------------------------------
set limit $::env(SWAP_SLEW_LIMIT)

set script [file normalize [info script]]
proc session {log args} {
  global script spef
  set status [catch {
    exec env SWAP_SPEF=$spef {*}$args [info nameofexecutable] -no_init -exit -threads 1 $script >& $log
  }]
  set file [open $log]
  set text [read $file]
  close $file
  return [list $status $text]
}

# Applies a file of swaps to the database in a session of its own.
proc apply_swaps {list_file} {
  lassign [session $::env(SWAP_REPORTS)/eco_swap_apply.log SWAP_APPLY=$list_file] status text
  if {$status || ![regexp {ECO swap apply: (\d+) cells} $text -> count]} {
    utl::error FLW 990 "the swaps of $list_file were not applied ($::env(SWAP_REPORTS)/eco_swap_apply.log)."
  }
  puts "ECO swap: $count swaps of [file tail $list_file] written to the database"
}

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(SWAP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The rules and via resistances of the ECO stage's final extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(SWAP_REPORTS)/eco_swap.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
read_spef $spef

# Signal input pins of the standard cells over the limit: {pin slew net}.
proc over_limit {} {
  global block limit
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        lappend found [list [get_full_name $pin] $slew [$iterm getNet]]
      }
    }
  }
  return $found
}

set over [over_limit]
puts "ECO swap: [llength $over] pins over $limit ps of slew at SS"
set drivers [dict create]
foreach item $over {
  lassign $item pin slew net
  puts [format "ECO swap: %s at %.1f ps on %s" $pin $slew [$net getName]]
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} {
    utl::error FLW 980 "net [$net getName] over the slew limit has no driving cell."
  }
  dict set drivers $driver 1
}
foreach driver [dict keys $drivers] {
  set from [[$driver getMaster] getName]
  set master [twin [$driver getMaster] L SL]
  if {$master eq "NULL"} {
    utl::error FLW 981 "[$driver getName] ($from) drives a net over the slew limit and has no faster twin."
  }
  if {![$driver swapMaster $master]} {
    utl::error FLW 983 "[$driver getName] could not take [$master getName]."
  }
  puts "ECO swap: [$driver getName] $from to [$master getName]"
}
set left [over_limit]
foreach item $left {
  lassign $item pin slew net
  puts [format "ECO swap: %s still at %.1f ps" $pin $slew]
}
if {[llength $left]} {
  utl::error FLW 984 "[llength $left] pins still over $limit ps of slew after the swaps."
}
set worst 0
foreach item $over {
  set slew [get_property [get_pins [lindex $item 0]] slew_max]
  if {$slew > $worst} { set worst $slew }
}
set slew_cells $::env(SWAP_REPORTS)/eco_swap_slew_cells.txt
set file [open $slew_cells w]
foreach driver [dict keys $drivers] { puts $file [list [$driver getName] [[$driver getMaster] getName]] }
close $file
if {[dict size $drivers]} {
  puts [format "ECO swap: %d cells swapped for slew; their nets' pins now at most %.1f ps" [dict size $drivers] $worst]
  apply_swaps $slew_cells
}

#------------------------------------------------------------------------------
# Hold, then setup and hold through every swapped cell
#------------------------------------------------------------------------------

set hold_cells $::env(SWAP_REPORTS)/eco_swap_hold_cells.txt
file delete $hold_cells
lassign [session $::env(SWAP_REPORTS)/eco_swap_hold.log SWAP_HOLD=$hold_cells] status text
if {$status || ![regexp {ECO swap hold: (\d+) cells swapped, hold WNS (\S+) ps at FF} $text -> hold_swaps hold_wns]} {
  utl::error FLW 988 "the hold session failed ($::env(SWAP_REPORTS)/eco_swap_hold.log)."
}
foreach line [split $text \n] {
  if {[string match "ECO swap:*" $line]} { puts $line }
}
puts "ECO swap: $hold_swaps cells swapped for hold; hold WNS $hold_wns ps at FF"
if {$hold_wns < 0} {
  utl::error FLW 989 "hold at FF is still $hold_wns ps after the swaps."
}
if {$hold_swaps} {
  apply_swaps $hold_cells
}

set cell_file $::env(SWAP_REPORTS)/eco_swap_cells.txt
set file [open $cell_file w]
foreach list_file [list $slew_cells $hold_cells] {
  set in [open $list_file]
  foreach line [split [string trim [read $in]] \n] {
    if {$line ne ""} { puts $file $line }
  }
  close $in
}
close $file
if {![dict size $drivers] && !$hold_swaps} {
  puts "ECO swap: nothing to swap, database left as it is"
  exit
}

set worst_slack {}
foreach corner {slow fast} {
  foreach mode {func shift} {
    set log $::env(SWAP_REPORTS)/eco_swap_${corner}_$mode.log
    lassign [session $log SWAP_CORNER=$corner SWAP_MODE=$mode SWAP_CELLS=$cell_file] status text
    if {!$status && [regexp "ECO swap corner $corner mode $mode: no timed path through the swapped cells; design setup WNS (\\S+) ps, hold WNS (\\S+) ps" \
        $text -> design_setup design_hold]} {
      puts "ECO swap final: $corner $mode: no timed path through the swapped cells; design setup WNS $design_setup ps, hold WNS $design_hold ps"
      continue
    }
    if {$status || ![regexp "ECO swap corner $corner mode $mode: setup (\\S+) ps, hold (\\S+) ps through the swapped cells; design setup WNS (\\S+) ps, hold WNS (\\S+) ps" \
        $text -> setup hold design_setup design_hold]} {
      utl::error FLW 985 "the timing of the $corner corner in $mode failed ($log)."
    }
    puts [format "ECO swap final: %s %s: setup %.1f ps, hold %.1f ps through the swapped cells; design setup WNS %.1f ps, hold WNS %.1f ps" \
      $corner $mode $setup $hold $design_setup $design_hold]
    lappend worst_slack $setup $hold
    if {$mode eq "func"} { lappend worst_slack $design_hold }
  }
}
if {![llength $worst_slack]} {
  utl::error FLW 987 "no corner or mode times a path through the swapped cells."
}
if {[tcl::mathfunc::min {*}$worst_slack] < 0} {
  utl::error FLW 986 "setup or hold through the swapped cells, or the functional hold, is negative after the swaps."
}
