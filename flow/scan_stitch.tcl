#==============================================================================
# scan_stitch.tcl    Eight scan chains stitched by placement
#==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8
set reg_chain   7

#------------------------------------------------------------------------------
# Netlist tracing
#------------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Clock port and edge behind a clock pin
proc clock_source {net} {
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      return [list unconnected $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return [list "undriven [$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^ICG}            { set net [[$inst findITerm CLK] getNet] }
      {^(BUF|HB|CKBUF)} { set net [[$inst findITerm A] getNet] }
      {^(INV|CKINV)} {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      default { return [list "$master [$inst getName]" $inverted] }
    }
  }
}

# Flops fed through buffers and inverters
proc flops_behind {iterm} {
  set flops {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

#------------------------------------------------------------------------------
# Scan flops by clock domain
#------------------------------------------------------------------------------
set domain_flops [dict create clk {} reg_clk {}]
set foreign {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  lassign [clock_source [[$inst findITerm CLK] getNet]] source inverted
  if {$inverted || ![dict exists $domain_flops $source]} {
    lappend foreign "[$inst getName] ($source[expr {$inverted ? ", falling edge" : ""}])"
    continue
  }
  dict lappend domain_flops $source $inst
}
if {[llength $foreign]} {
  utl::error FLW 911 "[llength $foreign] scan flops on no chain clock, first [lindex $foreign 0]."
}

# The register port is traced by its clock, and its names are only compared.
set reg_named 0
foreach inst [dict get $domain_flops reg_clk] {
  if {[string match u_reg_port* [$inst getName]]} {
    incr reg_named
  }
}
puts [format "scan_stitch: %d flops on clk, %d on reg_clk (%d of them under u_reg_port)" \
  [llength [dict get $domain_flops clk]] [llength [dict get $domain_flops reg_clk]] $reg_named]

#------------------------------------------------------------------------------
# Synchronizer stages
#------------------------------------------------------------------------------
# A first stage is followed on its chain by its own second stage, so that no
# chain ends on it and its output reaches no other flop.
set second_of [dict create]
foreach domain {clk reg_clk} {
  foreach inst [dict get $domain_flops $domain] {
    if {![string match *first_stage* [$inst getName]]} continue
    set next [flops_behind [$inst findITerm QN]]
    if {[llength $next] != 1 || [lsearch -exact [dict get $domain_flops $domain] $next] < 0} {
      utl::error FLW 912 "Synchronizer stage [$inst getName] feeds [llength $next] flops of its clock."
    }
    dict set second_of $inst $next
  }
}

#------------------------------------------------------------------------------
# Chain order
#------------------------------------------------------------------------------
# Ordering units, each a flop or a synchronizer pair, with the clock gate or
# clock net that clocks it
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver ne {} && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return [$net getName]
}

proc placement_units {flops second_of} {
  set seconds [dict values $second_of]
  set units {}
  foreach inst $flops {
    if {[lsearch -exact $seconds $inst] >= 0} continue
    set box [$inst getBBox]
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend members [dict get $second_of $inst]
    }
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $members [clock_group $inst]]
  }
  return $units
}

# Serpentine over horizontal bands, upward or downward. The band height
# balances the zigzag across a band against the steps between bands.
proc serpentine {units upward} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width  [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  set bands  [expr {max(1, round($height / sqrt(3.0 * $height * $width / [llength $units])))}]
  set band_height [expr {double($height) / $bands}]

  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {min($bands - 1, int(($y - $y0) / $band_height))}]
    if {!$upward} {
      set band [expr {$bands - 1 - $band}]
    }
    set along [expr {$band % 2 ? $x1 - $x : $x - $x0}]
    lappend keyed [list $band $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $item 2
  }]
}

# Neighbours on a chain of different clock gates see the skew between the
# gates' branches, up to 100 ps, as hold on their shift path, which was the
# largest class of hold buffers. The units of one half strip are therefore
# taken clock group by clock group, in the order of the groups' centres
# along the strip, each group as a serpentine of its own.
proc grouped_order {units upward} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set keyed {}
  dict for {group members} $groups {
    set ys [lmap unit $members {lindex $unit 1}]
    set centre [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend keyed [list [expr {$upward ? $centre : -$centre}] $group $members]
  }
  set order {}
  foreach item [lsort -real -index 0 [lsort -index 1 $keyed]] {
    lappend order {*}[serpentine [lindex $item 2] $upward]
  }
  return $order
}

# Up one half of a strip and down the other, so that a chain starts and ends
# on the side of its scan pins.
proc loop_order {units upward} {
  set sorted [lsort -integer -index 0 $units]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach unit [concat [grouped_order [lrange $sorted 0 [expr {$half - 1}]] $upward] \
      [grouped_order [lrange $sorted $half end] [expr {!$upward}]]] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc pins_below {block port middle} {
  set pins [[$block findBTerm $port] getBPins]
  if {[llength $pins] == 0} {
    return 1
  }
  set box [[lindex $pins 0] getBBox]
  return [expr {[$box yMin] < $middle}]
}

# clk flops in vertical strips of equal count, west to east
set clk_units  [lsort -integer -index 0 [placement_units [dict get $domain_flops clk] $second_of]]
set clk_total  [llength [dict get $domain_flops clk]]
set clk_chains [expr {$chain_count - 1}]
set chains [dict create]
set strip  {}
set placed 0
set chain  0
foreach unit $clk_units {
  lappend strip $unit
  incr placed [llength [lindex $unit 2]]
  if {$chain < $clk_chains - 1 && $placed >= round(double($clk_total) * ($chain + 1) / $clk_chains)} {
    dict set chains $chain [loop_order $strip [pins_below $block "scan_in\[$chain\]" $core_middle]]
    set strip {}
    incr chain
  }
}
dict set chains $chain [loop_order $strip [pins_below $block "scan_in\[$chain\]" $core_middle]]

dict set chains $reg_chain [loop_order [placement_units [dict get $domain_flops reg_clk] $second_of] \
  [pins_below $block "scan_in\[$reg_chain\]" $core_middle]]

#------------------------------------------------------------------------------
# Chain heads
#------------------------------------------------------------------------------
# The path from scan_in to the first flop of a chain makes that flop a port
# register, whose clock arrival sign-off holds within 5% of the period of
# the mean arrival of all port registers. A clk chain therefore starts on a
# flop that already captures a functional input, the one nearest to its
# scan_in pin, so that scan adds no register to that set.

# Flops whose D input is reached from the given input ports within a few
# levels of logic
proc input_registers {block patterns levels} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  set flops [dict create]
  set seen  [dict create]
  for {set level 0} {$level < $levels && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst   [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          if {[[$load getMTerm] getName] eq "D"} {
            dict set flops $inst 1
          }
          continue
        }
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $flops]
}

proc pin_centre {block port} {
  set pins [[$block findBTerm $port] getBPins]
  if {[llength $pins] == 0} {
    utl::error FLW 916 "$port has no pin."
  }
  set box [[lindex $pins 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set head_candidates [lmap inst [input_registers $block \
    {cin_valid* cin_data* fill_valid fill_data* fill_addr* fill_beat* vout_ready} 6] {
  if {[string match *_stage* [$inst getName]]} continue
  if {[lsearch -exact [dict get $domain_flops clk] $inst] < 0} continue
  set inst
}]
if {[llength $head_candidates] < $clk_chains} {
  utl::error FLW 917 "Only [llength $head_candidates] input registers for $clk_chains chain heads."
}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lassign [pin_centre $block "scan_in\[$chain\]"] px py
  set best {}
  set best_distance 0
  foreach inst $head_candidates {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set head_candidates [lsearch -all -inline -exact -not $head_candidates $best]
  for {set other 0} {$other < $clk_chains} {incr other} {
    dict set chains $other [lsearch -all -inline -exact -not [dict get $chains $other] $best]
  }
  dict set chains $chain [linsert [dict get $chains $chain] 0 $best]
  puts [format "scan_stitch: chain %d starts on input register %s, %.1f um from scan_in" \
    $chain [string map {\\ {}} [$best getName]] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# The chain output takes the place of the tie cell that held scan_out low.
# The port driver is kept, and buffers between it and the tie go with the
# tie.
proc drive_scan_out {block port source} {
  set bterm [$block findBTerm $port]
  set path {}
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      utl::error FLW 913 "$port has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      lappend path $inst
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      utl::error FLW 914 "$port is driven through $master [$inst getName], not from a tie."
    }
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }

  if {[llength $path] > 1} {
    set sink [[lindex $path 0] findITerm A]
    set net [$sink getNet]
    $sink disconnect
    $sink connect $source
    set path [lrange $path 1 end]
  } else {
    set net [$bterm getNet]
    $bterm disconnect
    $bterm connect $source
  }

  foreach inst $path {
    if {[has_loads $net]} break
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? {} : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/scan_chains.txt
set report [open $report_file w]
puts $report "# chain index clock length, then the flops from scan_in to scan_out"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chains $chain]
  set clock [expr {$chain == $reg_chain ? "reg_clk" : "clk"}]
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    utl::error FLW 915 "Chain $chain ends on [[lindex $order end] getName]."
  }
  puts $report "chain $chain $clock [llength $order]"

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set wire 0
  set last_box {}
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report [string map {\\ {}} [$inst getName]]

    set box [$inst getBBox]
    if {$last_box ne {}} {
      incr wire [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
    }
    set last_box $box
  }
  # The chain output is gated by scan_en, so scan_out is low in functional
  # operation instead of following an unreset datapath flop.
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $gated
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  drive_scan_out $block "scan_out\[$chain\]" $gated

  puts [format "scan_stitch: chain %d  %-7s %5d flops  %7.0f um between flops" \
    $chain $clock [llength $order] [expr {double($wire) / $dbu}]]
}
close $report
puts "scan_stitch: chain order written to $report_file"

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------
# The flow buffers its ports before the chains exist, when scan_in has no
# load and scan_out a tie. Each scan port that is not yet met by a single
# buffer gets one at its pin.
set port_buffer BUFx2_ASAP7_75t_L

proc buffer_scan_port {block port name master} {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return 0
    }
  } else {
    set driver [net_driver $net]
    if {$driver ne {} && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 1} {
      return 0
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set inner  [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  # At the pin, moved into the core; legalization finds it a site.
  set core [$block getCoreArea]
  lassign [pin_centre $block $port] px py
  set x [expr {min(max($px, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($py, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

set buffered 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr buffered [buffer_scan_port $block "scan_in\[$chain\]" scan_in_buffer_$chain $port_buffer]
  incr buffered [buffer_scan_port $block "scan_out\[$chain\]" scan_out_buffer_$chain $port_buffer]
}
puts "scan_stitch: $buffered scan ports buffered with $port_buffer"
