#==============================================================================
# check_floorplan.tcl    Floorplan and scan targets of a stage database
#==============================================================================
# usage: STAGE_DB=FILE.odb FLOW_VARS=vars.tcl openroad -exit -no_init scripts/check_floorplan.tcl
#
# FLOW_VARS is the variable file that the flow writes (make vars). Without
# it the settings are taken from the environment.

set failures 0

proc report {item verdict figure} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-18s %-4s  %s" $item $verdict $figure]
}

proc judge {item passed figure} {
  report $item [expr {$passed ? "PASS" : "FAIL"}] $figure
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc finish {} {
  if {$::failures} {
    puts "check_floorplan: $::failures items failed"
    exit 1
  }
  puts "check_floorplan: all items passed"
  exit 0
}

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------
set utilization_target 46.0
set utilization_margin 1.0
set aspect_target      1.4
set aspect_margin      0.01
set min_layer          M2
set max_layer          M7
set m7_share_target    [expr {100.0 / 3}]
set m7_share_margin    1.0
set bank_channel       12.0
set channel_margin     1.0
set chain_count        8

#------------------------------------------------------------------------------
# Database and flow settings
#------------------------------------------------------------------------------
if {![info exists env(STAGE_DB)] || ![file readable $env(STAGE_DB)]} {
  report database FAIL "cannot read STAGE_DB [expr {[info exists env(STAGE_DB)] ? $env(STAGE_DB) : {(unset)}}]"
  finish
}
if {[info exists env(FLOW_VARS)]} {
  if {![file readable $env(FLOW_VARS)]} {
    report settings FAIL "cannot read FLOW_VARS $env(FLOW_VARS)"
    finish
  }
  source $env(FLOW_VARS)
}
read_db $env(STAGE_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "check_floorplan: [file tail $env(STAGE_DB)]"

set settings [dict create]
foreach name {CORE_UTILIZATION_TARGET CORE_ASPECT_RATIO_TARGET MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {[info exists env($name)]} {
    dict set settings $name $env($name)
  }
}

#------------------------------------------------------------------------------
# Stage
#------------------------------------------------------------------------------
# The design counts as placed when every standard cell is placed. Before
# that, utilization is judged and scan chains may be missing.
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed [expr {$unplaced == 0}]
puts "check_floorplan: stage [expr {$placed ? "placed" : "floorplan, $unplaced standard cells unplaced"}]"

#------------------------------------------------------------------------------
# Flow settings
#------------------------------------------------------------------------------
if {[dict exists $settings CORE_UTILIZATION_TARGET]} {
  set value [dict get $settings CORE_UTILIZATION_TARGET]
  judge setting_util [expr {[string is double -strict $value] && $value == $utilization_target}] \
    "CORE_UTILIZATION_TARGET $value, target [format %.0f $utilization_target]"
} else {
  report setting_util FAIL "CORE_UTILIZATION_TARGET not set"
}

if {[dict exists $settings CORE_ASPECT_RATIO_TARGET]} {
  set value [dict get $settings CORE_ASPECT_RATIO_TARGET]
  judge setting_aspect [expr {[string is double -strict $value] && $value == $aspect_target}] \
    "CORE_ASPECT_RATIO_TARGET $value, target $aspect_target"
} else {
  report setting_aspect FAIL "CORE_ASPECT_RATIO_TARGET not set"
}

if {[dict exists $settings MIN_ROUTING_LAYER] && [dict exists $settings MAX_ROUTING_LAYER]} {
  set low  [dict get $settings MIN_ROUTING_LAYER]
  set high [dict get $settings MAX_ROUTING_LAYER]
  judge setting_layers [expr {$low eq $min_layer && $high eq $max_layer}] \
    "MIN_ROUTING_LAYER $low, MAX_ROUTING_LAYER $high, target $min_layer to $max_layer"
} else {
  report setting_layers FAIL "MIN_ROUTING_LAYER or MAX_ROUTING_LAYER not set"
}

#------------------------------------------------------------------------------
# Outline and utilization
#------------------------------------------------------------------------------
set die_rect [[$block getDieAreaPolygon] isRect]
set inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] &&
                  [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
judge die_shape [expr {$die_rect && $inside}] [format "die %s, %.3f x %.3f um, core %s the die" \
  [expr {$die_rect ? "a rectangle" : "not a rectangle"}] [microns [$die dx]] [microns [$die dy]] \
  [expr {$inside ? "inside" : "not inside"}]]

set core_aspect [expr {double([$core dx]) / [$core dy]}]
# The outline target is the die's. The core follows from the row and track
# steps of the margins, so its ratio is only reported.
report core_aspect NOTE [format "%.4f (%.3f x %.3f um), the die carries the 1.4:1 target" $core_aspect \
  [microns [$core dx]] [microns [$core dy]]]

set die_aspect [expr {double([$die dx]) / [$die dy]}]
judge die_aspect [expr {abs($die_aspect / $aspect_target - 1.0) <= $aspect_margin}] \
  [format "%.4f, target %.2f within %.0f%%" $die_aspect $aspect_target [expr {100 * $aspect_margin}]]

# Every instance counts, taps and macros too, as in report_design_area.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set figure [format "%.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2)" \
  $utilization $cell_area $tap_area $macro_area $core_area]
if {$placed} {
  report utilization NOTE "$figure, judged at the floorplan only"
} else {
  judge utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
    "$figure, target [format %.0f $utilization_target] +/- [format %.0f $utilization_margin] points"
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set banks [dict create]
set tags  [dict create]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[$master getName] eq "fakeram_256x64" && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {[$master getName] eq "fakeram7_64x28" && [regexp {gen_tag\\?\[(\d+)\\?\]} $name -> index]} {
    dict set tags $index $inst
  } else {
    lappend other $name
  }
}

set loose {}
set outside {}
foreach inst [concat [dict values $banks] [dict values $tags]] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set complete [expr {[dict size $banks] == 16 && [dict size $tags] == 8 && [llength $other] == 0}]
for {set i 0} {$i < 16} {incr i} {
  if {![dict exists $banks $i]} { set complete 0 }
}
judge macros [expr {$complete && ![llength $loose] && ![llength $outside]}] \
  [format "%d banks, %d tag memories, %d others; %d not FIRM%s; %d outside the core%s" \
  [dict size $banks] [dict size $tags] [llength $other] \
  [llength $loose] [expr {[llength $loose] ? " (first [lindex $loose 0])" : ""}] \
  [llength $outside] [expr {[llength $outside] ? " (first [lindex $outside 0])" : ""}]]
if {!$complete} {
  report bank_rows FAIL "the bank checks need banks 0 to 15 and 8 tag memories"
  finish
}

# Edge of a macro that holds all its signal pins, or "mixed"
proc pin_edge {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    lappend edges [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  }
  set edges [lsort -unique $edges]
  return [expr {[llength $edges] == 1 ? $edges : "mixed"}]
}

# Rows: banks 0 to 7 (qy 0 and 1) in the north row, 8 to 15 in the south row.
# The north row is flush with the core edge. The south row is mirrored about
# x, so that the read pins face the band, and raised by the fewest cell rows
# that put its pins on the M4 tracks (section 10.2 of the specification).
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set m4_tracks  [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_offset  [lindex $m4_tracks 0]
set m4_pitch   [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set bank_master [[dict get $banks 0] getMaster]
set read_pin   [[lindex [[$bank_master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set read_y     [expr {([$read_pin yMin] + [$read_pin yMax]) / 2}]
set south_rows -1
for {set rows 0} {$rows < 16} {incr rows} {
  set y0 [expr {[$core yMin] + round($rows * $row_height * $dbu)}]
  if {($y0 + [$bank_master getHeight] - $read_y - $m4_offset) % $m4_pitch == 0} {
    set south_rows $rows
    break
  }
}
set south_planned [expr {$south_rows * $row_height}]
set not_flush {}
set north_gap 0.0
set south_gap 0.0
dict for {index inst} $banks {
  set box [$inst getBBox]
  set read [[$inst findITerm {rd_out[0]}] getBBox]
  set read_high [expr {([$read yMin] + [$read yMax]) / 2 > ([$box yMin] + [$box yMax]) / 2}]
  if {$index < 8} {
    set gap [microns [expr {[$core yMax] - [$box yMax]}]]
    set north_gap [expr {max($north_gap, $gap)}]
    if {$gap < 0 || $gap >= $row_height} { lappend not_flush "bank $index [format %.3f $gap] um" }
    if {$read_high} { lappend not_flush "bank $index read pins away from the band" }
  } else {
    set gap [microns [expr {[$box yMin] - [$core yMin]}]]
    set south_gap [expr {max($south_gap, $gap)}]
    if {$south_rows < 0 || abs($gap - $south_planned) > 0.0005} { lappend not_flush "bank $index [format %.3f $gap] um" }
    if {!$read_high} { lappend not_flush "bank $index read pins away from the band" }
  }
}
judge bank_rows [expr {![llength $not_flush]}] \
  [format "8 north and 8 south, read pins facing the band; gap to the core edge %.3f um north (below one row, %.3f um), %.3f um south (planned %d rows, %.3f um)%s" \
  $north_gap $row_height $south_gap $south_rows $south_planned [expr {[llength $not_flush] ? "; off: [join $not_flush {, }]" : ""}]]

# Pairs: bank b and bank b^4 hold quad column b%4 in one row, and their pin
# edges face a shared channel between them.
set wrong {}
set channels [dict create]
dict for {index inst} $banks {
  set partner [dict get $banks [expr {$index ^ 4}]]
  set box     [$inst getBBox]
  set other   [$partner getBBox]
  set edge    [pin_edge $inst]
  set facing  [expr {$edge eq "east" ? "west" : "east"}]
  if {$edge ni {west east}} {
    lappend wrong "bank $index pins $edge"
    continue
  }
  set channel [microns [expr {$edge eq "east" ? [$other xMin] - [$box xMax] : [$box xMin] - [$other xMax]}]]
  if {[$other yMin] != [$box yMin] || [pin_edge $partner] ne $facing || $channel <= 0} {
    lappend wrong "bank $index pins $edge, bank [expr {$index ^ 4}] not facing them"
    continue
  }
  if {abs($channel - $bank_channel) > $channel_margin} {
    lappend wrong "bank $index channel [format %.3f $channel] um"
  }
  set row [expr {$index < 8 ? "north" : "south"}]
  if {$edge eq "east"} {
    dict set channels $row [expr {$index % 4}] [list [$box xMax] [$other xMin]]
  }
  lappend channel_widths $channel
}
set figure "pin edges of all 8 pairs face their channel"
if {[info exists channel_widths]} {
  set figure [format "%s, channel %.3f to %.3f um, target %.0f +/- %.0f um" $figure \
    [tcl::mathfunc::min {*}$channel_widths] [tcl::mathfunc::max {*}$channel_widths] $bank_channel $channel_margin]
}
judge bank_pairs [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] faults: [join [lrange $wrong 0 3] {; }]" : $figure}]

set tag_low  [tcl::mathfunc::max {*}[lmap index {8 9 10 11 12 13 14 15} {[[dict get $banks $index] getBBox] yMax}]]
set tag_high [tcl::mathfunc::min {*}[lmap index {0 1 2 3 4 5 6 7} {[[dict get $banks $index] getBBox] yMin}]]
set strays {}
dict for {index inst} $tags {
  set box [$inst getBBox]
  if {[$box yMin] < $tag_low || [$box yMax] > $tag_high} {
    lappend strays $index
  }
}
judge tag_band [expr {[dict size $tags] == 8 && ![llength $strays]}] \
  [format "%d of %d tag memories between the bank rows (y %.3f to %.3f um)" \
  [expr {[dict size $tags] - [llength $strays]}] [dict size $tags] [microns $tag_low] [microns $tag_high]]

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------
# A halo of MACRO_ROWS_HALO_X by MACRO_ROWS_HALO_Y around each macro must hold
# no placement site that a hard blockage, a macro or an instance halo does
# not cover.
if {![dict exists $settings MACRO_ROWS_HALO_X] || ![dict exists $settings MACRO_ROWS_HALO_Y]} {
  report keepouts FAIL "MACRO_ROWS_HALO_X or MACRO_ROWS_HALO_Y not set"
  set halos {}
} else {
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
  set macros [concat [dict values $banks] [dict values $tags]]
  set halos {}
  set covers {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend halos [list [$inst getName] \
      [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
      [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend covers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  set blockage_count 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockage_count
  }

  set open_length 0
  set open_macros {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set ry0 [$row_box yMin]
    set ry1 [$row_box yMax]
    foreach halo $halos {
      lassign $halo name hx0 hy0 hx1 hy1
      if {$ry1 <= $hy0 || $ry0 >= $hy1} continue
      set x0 [expr {max([$row_box xMin], $hx0)}]
      set x1 [expr {min([$row_box xMax], $hx1)}]
      if {$x1 <= $x0} continue

      # cut the covered parts out of the row's span inside the halo
      set spans [list [list $x0 $x1]]
      foreach cover $covers {
        lassign $cover cx0 cy0 cx1 cy1
        if {$cy1 <= $ry0 || $cy0 >= $ry1} continue
        set cut {}
        foreach span $spans {
          lassign $span s0 s1
          if {$cx1 <= $s0 || $cx0 >= $s1} { lappend cut $span; continue }
          if {$cx0 > $s0} { lappend cut [list $s0 $cx0] }
          if {$cx1 < $s1} { lappend cut [list $cx1 $s1] }
        }
        set spans $cut
      }
      foreach span $spans {
        incr open_length [expr {[lindex $span 1] - [lindex $span 0]}]
        lappend open_macros $name
      }
    }
  }
  set open_macros [lsort -unique $open_macros]
  judge keepouts [expr {$open_length == 0}] \
    [format "%.3f um of row inside the %.1f x %.1f um halos of %d macros%s; %d hard blockages" \
    [microns $open_length] [microns $halo_x] [microns $halo_y] [llength $open_macros] \
    [expr {[llength $open_macros] ? " (first [lindex $open_macros 0])" : ""}] $blockage_count]
}

# Standard cells in a halo. Before placement only fixed cells (taps) count,
# because the flow parks its tie cells at the core origin until global
# placement.
if {[llength $halos]} {
  set intruders {}
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {!$placed && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    incr checked
    set box [$inst getBBox]
    foreach halo $halos {
      lassign $halo name hx0 hy0 hx1 hy1
      if {[$box xMax] <= $hx0 || [$box xMin] >= $hx1 || [$box yMax] <= $hy0 || [$box yMin] >= $hy1} continue
      lappend intruders "[$inst getName] in $name"
    }
  }
  judge halo_cells [expr {![llength $intruders]}] \
    [format "%d of %d %s standard cells overlap a macro halo%s" [llength $intruders] $checked \
    [expr {$placed ? "placed" : "fixed"}] \
    [expr {[llength $intruders] ? " (first [lindex $intruders 0])" : ""}]]
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
set groups {
  pins_west  west  {cin_*}
  pins_east  east  {vout_*}
  pins_north north {fill_*}
  pins_south south {reg_* scan_* clk rst_n reg_clk reg_rst_n}
}
set found    [dict create]
set misplaced [dict create]
set strangers {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set group ""
  foreach {item edge patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set group $item; break }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    lappend strangers $name
    continue
  }
  dict incr found $group
  set side unplaced
  if {[$term getFirstPinPlacementStatus] ne "NONE" && [llength [$term getBPins]]} {
    set box [$term getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  }
  if {$side ne [lindex $groups [lsearch -exact $groups $group]+1]} {
    dict lappend misplaced $group "$name ($side)"
  }
}
foreach {item edge patterns} $groups {
  set total [expr {[dict exists $found $item] ? [dict get $found $item] : 0}]
  set wrong [expr {[dict exists $misplaced $item] ? [dict get $misplaced $item] : {}}]
  judge $item [expr {$total > 0 && ![llength $wrong]}] \
    [format "%d of %d pins on the %s edge (%s)%s" [expr {$total - [llength $wrong]}] $total $edge \
    [join $patterns " "] [expr {[llength $wrong] ? ", first off: [lindex $wrong 0]" : ""}]]
}
judge pins_other [expr {![llength $strangers]}] \
  "[llength $strangers] signal pins outside the interface groups[expr {[llength $strangers] ? ": [lrange $strangers 0 4]" : ""}]"

# Fill slice j enters above north channel j, and south channel j lies under it.
set astray {}
set above 0
for {set k 0} {$k < 256} {incr k} {
  set term [$block findBTerm "fill_data\[$k\]"]
  if {$term eq "NULL" || ![dict exists $channels north [expr {$k / 64}]]} {
    lappend astray "fill_data\[$k\] without a pin or channel"
    continue
  }
  lassign [dict get $channels north [expr {$k / 64}]] cx0 cx1
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < $cx0 || $x > $cx1} {
    lappend astray "fill_data\[$k\] at [format %.3f [microns $x]] um"
  } else {
    incr above
  }
}
set stacked 0
for {set j 0} {$j < 4} {incr j} {
  if {![dict exists $channels north $j] || ![dict exists $channels south $j]} continue
  lassign [dict get $channels north $j] nx0 nx1
  lassign [dict get $channels south $j] sx0 sx1
  if {min($nx1, $sx1) > max($nx0, $sx0)} {
    incr stacked
  }
}
judge fill_slices [expr {![llength $astray] && $stacked == 4}] \
  [format "%d of 256 fill_data pins above their north channel%s; %d of 4 south channels under the north ones" \
  $above \
  [expr {[llength $astray] ? ", first off: [lindex $astray 0]" : ""}] $stacked]

# Fill control pins enter beside the fill logic at the tag memories, within
# 30 um in x of the channel between the two tag columns and over no bank.
# Placed above the centre gap, 50 um east of it, a fill input missed setup.
set tag_x0 [tcl::mathfunc::min {*}[lmap inst [dict values $tags] {[$inst getBBox] xMin}]]
set tag_x1 [tcl::mathfunc::max {*}[lmap inst [dict values $tags] {[$inst getBBox] xMax}]]
set tag_centre [expr {($tag_x0 + $tag_x1) / 2}]
set control_reach [expr {30.0 * $dbu}]
set control_pins 0
set control_far {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match fill_* $name] || [string match fill_data* $name]} continue
  incr control_pins
  if {[$term getFirstPinPlacementStatus] eq "NONE" || ![llength [$term getBPins]]} {
    lappend control_far "$name unplaced"
    continue
  }
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set over_bank 0
  dict for {index inst} $banks {
    set bank_box [$inst getBBox]
    if {$x > [$bank_box xMin] && $x < [$bank_box xMax]} { set over_bank 1 }
  }
  if {[$box yMax] < [$die yMax] || abs($x - $tag_centre) > $control_reach || $over_bank} {
    lappend control_far "$name at [format %.3f [microns $x]] um"
  }
}
judge fill_control [expr {$control_pins > 0 && ![llength $control_far]}] \
  [format "%d of %d fill control pins on the north edge within %.0f um of the tag channel (x %.3f um) and over no bank%s" \
  [expr {$control_pins - [llength $control_far]}] $control_pins [microns $control_reach] [microns $tag_centre] \
  [expr {[llength $control_far] ? ", first off: [lindex $control_far 0]" : ""}]]

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------
# The placer and router read their layer range from the block, so no signal
# can be routed on M8 or M9 while the top is M7.
set low  [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set low_name  [expr {$low  > 0 ? [[$tech findRoutingLayer $low] getName] : "unset"}]
set high_name [expr {$high > 0 ? [[$tech findRoutingLayer $high] getName] : "unset"}]
judge db_layers [expr {$low_name eq $min_layer && $high_name eq $max_layer}] \
  "database routing layers $low_name to $high_name, target $min_layer to $max_layer"

#------------------------------------------------------------------------------
# M7 reservation
#------------------------------------------------------------------------------
# A track counts as reserved when an M7 obstruction over the full core
# height covers its whole wire width.
set m7 [$tech findLayer M7]
set grid [expr {$m7 eq "NULL" ? "NULL" : [$block findTrackGrid $m7]}]
if {$grid eq "NULL"} {
  report m7_reserved FAIL "no M7 layer or track grid"
} else {
  set half   [expr {[$m7 getWidth] / 2}]
  set tracks [lmap x [$grid getGridX] {
    if {$x < [$core xMin] || $x > [$core xMax]} continue
    set x
  }]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} continue
    lappend stripes [list [$box xMin] [$box xMax]]
  }
  set stripes [lsort -integer -index 0 $stripes]
  set reserved 0
  set partial  0
  foreach x $tracks {
    set state free
    foreach stripe $stripes {
      lassign $stripe x0 x1
      if {$x0 <= $x - $half && $x1 >= $x + $half} { set state reserved; break }
      if {$x0 < $x + $half && $x1 > $x - $half} { set state partial }
    }
    if {$state eq "reserved"} { incr reserved }
    if {$state eq "partial"}  { incr partial }
  }
  set share [expr {[llength $tracks] ? 100.0 * $reserved / [llength $tracks] : 0.0}]

  set widths [lmap stripe $stripes {expr {[lindex $stripe 1] - [lindex $stripe 0]}}]
  set pitches {}
  for {set i 1} {$i < [llength $stripes]} {incr i} {
    lappend pitches [expr {[lindex $stripes $i 0] - [lindex $stripes $i-1 0]}]
  }
  set even [expr {[llength $stripes] > 1 &&
    [tcl::mathfunc::max {*}$widths] == [tcl::mathfunc::min {*}$widths] &&
    [tcl::mathfunc::max {*}$pitches] == [tcl::mathfunc::min {*}$pitches]}]
  judge m7_reserved [expr {abs($share - $m7_share_target) <= $m7_share_margin && $even}] \
    [format "%.1f%% (%d of %d tracks in the core, %d partly covered), %d stripes%s, target %.1f%% +/- %.0f point" \
    $share $reserved [llength $tracks] $partial [llength $stripes] \
    [expr {$even ? [format " of %.3f um every %.3f um" [microns [lindex $widths 0]] [microns [lindex $pitches 0]]] : " not evenly spaced"}] \
    $m7_share_target $m7_share_margin]
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Clock port that reaches a clock pin through buffers, inverters and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq {}} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters
# The chain output passes an AND with scan_en, through buffers of its net
proc gated_by_scan_enable {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} { return 1 }
      }
      set driver {}
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return 0
}

proc scan_loads {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^AND2} $master] && [gated_by_scan_enable $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops $inst
  }
}

set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term ne "NULL" && [llength [lindex [scan_loads [$term getNet]] 0]]} {
    set stitched 1
  }
}

if {!$stitched && !$placed} {
  report scan_chains NOTE [format "not stitched at this stage (%d scan flops, %d plain flops, standard cells unplaced); judged once the design is placed" \
    [llength $scan_flops] [llength $plain_flops]]
} elseif {!$stitched} {
  report scan_chains FAIL [format "no scan_in port reaches a scan flop in a placed design (%d scan flops)" [llength $scan_flops]]
} else {
  set on_chain [dict create]
  set faults {}
  set lengths {}
  set reg_chains {}
  foreach inst $scan_flops {
    dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} {
      lappend faults "no scan_in\[$chain\]"
      lappend lengths 0
      continue
    }
    set net [$term getNet]
    set length 0
    set clocks {}
    while {1} {
      lassign [scan_loads $net] inputs ports
      if {[llength $inputs] + [llength $ports] != 1} {
        lappend faults "chain $chain forks or ends after $length flops ([llength $inputs] scan inputs, ports: $ports)"
        break
      }
      if {[llength $ports]} {
        if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
          lappend faults "chain $chain ends on [lindex $ports 0]"
        }
        break
      }
      set inst [[lindex $inputs 0] getInst]
      if {[dict exists $on_chain $inst]} {
        lappend faults "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set on_chain $inst $chain
      lappend clocks [dict get $domain $inst]
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    set clocks [lsort -unique $clocks]
    if {"reg_clk" in $clocks} {
      lappend reg_chains $chain
      if {[llength $clocks] != 1} {
        lappend faults "chain $chain mixes $clocks"
      }
    } elseif {$clocks ne "clk"} {
      lappend faults "chain $chain has flops on [expr {[llength $clocks] ? $clocks : "no clock"}]"
    }
  }
  set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
  if {$unchained} {
    lappend faults "$unchained scan flops on no chain"
  }
  if {[llength $reg_chains] != 1} {
    lappend faults "[llength $reg_chains] chains hold reg_clk flops"
  }

  # plain flops, reset synchronizers only
  set plain_other [lmap inst $plain_flops {
    if {[regexp {^u_\w*reset\w*sync[./\\]} [$inst getName]]} continue
    $inst getName
  }]
  if {[llength $plain_other]} {
    lappend faults "[llength $plain_other] plain flops outside the reset synchronizers, first [lindex $plain_other 0]"
  }
  judge scan_chains [expr {![llength $faults]}] \
    [format "%d chains of %s flops, reg_clk on chain %s, %d of %d scan flops chained, %d plain flops%s" \
    $chain_count [join $lengths /] [join $reg_chains /] [dict size $on_chain] [llength $scan_flops] \
    [llength $plain_flops] [expr {[llength $faults] ? "; [join [lrange $faults 0 2] {; }]" : ""}]]
}

finish
