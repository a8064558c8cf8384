#==============================================================================
# floorplan.tcl    Macro, keep-out and pin placement of occ
#==============================================================================

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set core     [$block getCoreArea]
set core_x0  [microns [$core xMin]]
set core_y0  [microns [$core yMin]]
set core_x1  [microns [$core xMax]]
set core_y1  [microns [$core yMax]]
set core_w   [expr {$core_x1 - $core_x0}]
set core_h   [expr {$core_y1 - $core_y0}]

set site_width 0.054
set macro_grid 2.16

#------------------------------------------------------------------------------
# Data banks
#------------------------------------------------------------------------------
# Two rows of eight, flush with the north and south core edges. Pair j holds
# quad column j. The bank with pins on the west edge is mirrored so that the
# pins of both banks of a pair face the shared channel. The read pins lie at
# the bottom of the pin edge, so the south row is also mirrored about x to
# bring them to the middle band.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set inst
}]]
set bank_master  [[lindex $banks 0] getMaster]
set bank_width   [microns [$bank_master getWidth]]
set bank_height  [microns [$bank_master getHeight]]
set bank_channel [expr {ceil(($bank_width + 12.0) / $site_width) * $site_width - $bank_width}]
set pair_width   [expr {2 * $bank_width + $bank_channel}]
# By default the four pairs of a row spread evenly over the core width. With
# BANK_CENTRE_GAP set, pairs 0 and 1 abut (to the next site), as do pairs 2
# and 3, and the two halves stand that far apart about the core's centre
# line, which brings the outer channels closer to the crossbar. pair_x gives
# the west edge of pair j.
if {[info exists ::env(BANK_CENTRE_GAP)] && $::env(BANK_CENTRE_GAP) ne ""} {
  set centre_gap [expr {ceil($::env(BANK_CENTRE_GAP) / $site_width - 1e-6) * $site_width}]
  set pair_step  [expr {ceil($pair_width / $site_width - 1e-6) * $site_width}]
  set half_x0    [expr {$core_x0 + [snap [expr {($core_w - 3 * $pair_step - $pair_width - $centre_gap) / 2}] $site_width]}]
  set pair_x     [list $half_x0 [expr {$half_x0 + $pair_step}] \
                       [expr {$half_x0 + 2 * $pair_step + $centre_gap}] [expr {$half_x0 + 3 * $pair_step + $centre_gap}]]
} else {
  set pair_pitch [expr {floor(($core_w - $pair_width) / 3 / $site_width + 1e-6) * $site_width}]
  set pair_x     [lmap j {0 1 2 3} { expr {$core_x0 + $j * $pair_pitch} }]
}
set north_y      [expr {$core_y0 + floor(($core_h - $bank_height) / $macro_grid + 1e-6) * $macro_grid}]

# Mirrored about x, a pin that sat on an M4 track sits between two unless
# the row moves by half a track. The row is raised by whole cell rows until
# its pins are on the tracks again, which is 1.08 um here.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_offset [microns [lindex $m4_tracks 0]]
set m4_pitch  [microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
set row_h     [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set pin_box   [[lindex [[$bank_master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set pin_y     [expr {([microns [$pin_box yMin]] + [microns [$pin_box yMax]]) / 2}]
for {set rows 0} {$rows < 16} {incr rows} {
  set south_y [expr {$core_y0 + $rows * $row_h}]
  set track   [expr {($south_y + $bank_height - $pin_y - $m4_offset) / $m4_pitch}]
  if {abs($track - round($track)) < 1e-3} break
}
if {$rows == 16} {
  utl::error FLW 902 "No row offset puts the mirrored bank pins on the M4 tracks."
}
puts [format "Floorplan: south bank row at y %.3f um, M4 pitch %.3f um" $south_y $m4_pitch]

foreach inst $banks {
  regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  set qx [expr {$index % 4}]
  set qy [expr {$index / 4}]
  set x [expr {[lindex $pair_x $qx]}]
  set east [expr {$qy % 2}]
  if {$east} {
    set x [expr {$x + $bank_width + $bank_channel}]
  }
  if {$qy < 2} {
    set y      $north_y
    set orient [expr {$east ? "R0" : "MY"}]
  } else {
    set y      $south_y
    set orient [expr {$east ? "MX" : "R180"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

#------------------------------------------------------------------------------
# Tag memories
#------------------------------------------------------------------------------
# One column of four per lane, west of centre in the middle band, with the
# pins of both columns facing a shared channel. Parity p is the p-th from
# the bottom.
set tags [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  set inst
}]]
set tag_master  [[lindex $tags 0] getMaster]
set tag_width   [microns [$tag_master getWidth]]
set tag_height  [microns [$tag_master getHeight]]
set tag_channel [expr {ceil(($tag_width + 12.0) / $site_width) * $site_width - $tag_width}]
set tag_pitch   [expr {ceil($tag_height / $macro_grid) * $macro_grid}]
set tag_stack   [expr {3 * $tag_pitch + $tag_height}]
set tag_x       [expr {$core_x0 + [snap [expr {0.3 * $core_w - $tag_width - $tag_channel / 2}] $site_width]}]
set tag_y       [expr {$core_y0 + [snap [expr {($core_h - $tag_stack) / 2}] $macro_grid]}]

foreach inst $tags {
  regexp {gen_tag\\?\[(\d+)\\?\]} [$inst getName] -> index
  set lane   [expr {$index / 4}]
  set parity [expr {$index % 4}]
  set x [expr {$tag_x + $lane * ($tag_width + $tag_channel)}]
  set y [expr {$tag_y + $parity * $tag_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$lane ? "R0" : "MY"}] -exact
  $inst setPlacementStatus FIRM
}

#------------------------------------------------------------------------------
# Crossbar region
#------------------------------------------------------------------------------
# The cells that match CROSSBAR_REGION_CELLS (the crossbar slot registers)
# are kept in a region centred on the centroid of the eight bank channels,
# so that every bank's read nets run to the middle of the band. Without it
# the placer left them east and north of the centroid. The region is made
# inclusive, but the placer and the legalizer keep every cell outside the
# group out of it all the same (no other cell stood in it after placement
# in closure attempt 7). Its edges are on the row and site grid, or the
# legalizer leaves cells across them.
if {$::env(CROSSBAR_REGION)} {
  set channel_x 0.0
  for {set j 0} {$j < 4} {incr j} {
    set channel_x [expr {$channel_x + [lindex $pair_x $j] + $bank_width + $bank_channel / 2}]
  }
  set centroid_x [expr {$channel_x / 4}]
  set centroid_y [expr {($south_y + $bank_height + $north_y) / 2}]
  set region_w   $::env(CROSSBAR_REGION_WIDTH)
  set region_h   $::env(CROSSBAR_REGION_HEIGHT)
  set row_h      [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set region_x0  [expr {$core_x0 + [snap [expr {$centroid_x - $region_w / 2 - $core_x0}] $site_width]}]
  set region_y0  [expr {$core_y0 + [snap [expr {$centroid_y - $region_h / 2 - $core_y0}] $row_h]}]
  set region_x1  [expr {$region_x0 + [snap $region_w $site_width]}]
  set region_y1  [expr {$region_y0 + [snap $region_h $row_h]}]
  set dbu        [$block getDbUnitsPerMicron]

  # The read multiplexer of a quad column (the cells that only banks of
  # that column drive, up to the first cell that mixes columns) joins the
  # region, and the region reaches west up to the rows beside the tag
  # memories. Held outside, the placer kept it out of the region and put it
  # in bands 16 to 26 um north and south of the centroid, and for the west
  # column, whose room west of the region the tag memories take, over the
  # centroid's x: bank 8's read net ran to the north band (172.4 um routed
  # in closure attempt 7).
  set column_cells [dict create]
  if {[llength $::env(CROSSBAR_REGION_COLUMNS)]} {
    set reach [dict create]
    for {set column 0} {$column < 4} {incr column} {
      set front {}
      foreach bank_inst $banks {
        regexp {gen_bank\\?\[(\d+)\\?\]} [$bank_inst getName] -> index
        if {$index % 4 != $column} continue
        foreach iterm [$bank_inst getITerms] {
          if {[string match {rd_out*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
          }
        }
      }
      set seen [dict create]
      while {[llength $front]} {
        set front [lassign $front net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst   [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential]} continue
          dict set reach $inst $column 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend front [$output getNet]
            }
          }
        }
      }
    }
    dict for {inst columns} $reach {
      if {[dict size $columns] == 1 && [lindex [dict keys $columns] 0] in $::env(CROSSBAR_REGION_COLUMNS)} {
        dict set column_cells $inst 1
      }
    }
    set tag_x1    [tcl::mathfunc::max {*}[lmap tag $tags { microns [[$tag getBBox] xMax] }]]
    set west_x0   [expr {$core_x0 + ceil(($tag_x1 + $::env(MACRO_ROWS_HALO_X) - $core_x0) / $site_width - 1e-6) * $site_width}]
    set region_x0 [tcl::mathfunc::min $region_x0 $west_x0]
  }

  set region     [odb::dbRegion_create $block crossbar]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($region_x0 * $dbu)}] [expr {round($region_y0 * $dbu)}] \
    [expr {round($region_x1 * $dbu)}] [expr {round($region_y1 * $dbu)}]
  set group [odb::dbGroup_create $region crossbar]
  set members 0
  foreach inst [$block getInsts] {
    if {[dict exists $column_cells $inst]} {
      $group addInst $inst
      incr members
      continue
    }
    foreach pattern $::env(CROSSBAR_REGION_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Floorplan: crossbar region (%.1f, %.1f) to (%.1f, %.1f) um about the centroid (%.1f, %.1f) um, %d cells, %d of them the read multiplexer of quad columns %s" \
    $region_x0 $region_y0 $region_x1 $region_y1 $centroid_x $centroid_y $members [dict size $column_cells] \
    [expr {[llength $::env(CROSSBAR_REGION_COLUMNS)] ? [join $::env(CROSSBAR_REGION_COLUMNS) {, }] : "(none)"}]]
}

#------------------------------------------------------------------------------
# Narrow gaps
#------------------------------------------------------------------------------
# A gap beside a macro that leaves no row segment wide enough for an end
# cap at each end and some logic, after the row halo on both sides, is
# blocked for placement, so that no cell lands out of reach of a tap.
set row_halo  $::env(MACRO_ROWS_HALO_X)
set min_gap   [expr {2 * $row_halo + 4.0}]
set macros    [concat $banks $tags]
set blockages 0

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc block_gap {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return 1
}

foreach inst $macros {
  lassign [macro_box $inst] ax0 ay0 ax1 ay1
  if {$ax0 - $core_x0 > 0 && $ax0 - $core_x0 < $min_gap} { incr blockages [block_gap $core_x0 $ay0 $ax0 $ay1] }
  if {$core_x1 - $ax1 > 0 && $core_x1 - $ax1 < $min_gap} { incr blockages [block_gap $ax1 $ay0 $core_x1 $ay1] }
  if {$ay0 - $core_y0 > 0 && $ay0 - $core_y0 < $min_gap} { incr blockages [block_gap $ax0 $core_y0 $ax1 $ay0] }
  if {$core_y1 - $ay1 > 0 && $core_y1 - $ay1 < $min_gap} { incr blockages [block_gap $ax0 $ay1 $ax1 $core_y1] }
  foreach other $macros {
    lassign [macro_box $other] bx0 by0 bx1 by1
    set gap_x [expr {$bx0 - $ax1}]
    set gap_y [expr {$by0 - $ay1}]
    if {$gap_x > 0 && $gap_x < $min_gap && $by0 < $ay1 && $by1 > $ay0} {
      incr blockages [block_gap $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
    if {$gap_y > 0 && $gap_y < $min_gap && $bx0 < $ax1 && $bx1 > $ax0} {
      incr blockages [block_gap [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}
puts "Floorplan: [llength $banks] banks, [llength $tags] tag memories, $blockages gap blockages"

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
# Pins of one group are spread evenly over a span of their edge. West and
# east pins are on M4 between the bank rows, north and south pins on M5.
# They are fixed, so the flow's own pin placer leaves them alone.
proc port_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}

proc place_edge_pins {names edge start end} {
  set die    [[ord::get_db_block] getDieArea]
  set die_x1 [microns [$die xMax]]
  set die_y1 [microns [$die yMax]]
  set layer  [expr {$edge in {west east} ? "M4" : "M5"}]
  set size   [expr {$edge in {west east} ? {0.192 0.024} : {0.024 0.192}}]
  set count  [llength $names]
  set step   [expr {($end - $start) / $count}]
  set index  0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_x1 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

set band_y0 [expr {$core_y0 + $bank_height + $row_halo}]
set band_y1 [expr {$core_y1 - $bank_height - $row_halo}]

# cluster in, slot 0 below the handshake and slot 1 above
set cin_data [port_bits cin_data*]
place_edge_pins [concat [lrange $cin_data 0 87] [port_bits cin_valid*] cin_ready [lrange $cin_data 88 end]] \
  west $band_y0 $band_y1

# verdict out
set vout_data [port_bits vout_data*]
place_edge_pins [concat [lrange $vout_data 0 17] [port_bits vout_valid*] vout_ready [lrange $vout_data 18 end]] \
  east $band_y0 $band_y1

# fill slice j above the channel of bank pair j, fill control beside the
# fill logic at the tag memories: above the gap between pairs 0 and 1, or,
# when the pairs of each half abut, west of slice 1 in the channel of pair 1
set fill_data    [port_bits fill_data*]
set fill_control [concat fill_valid fill_ready [port_bits fill_beat*] [port_bits fill_addr*]]
for {set j 0} {$j < 4} {incr j} {
  set channel_x0 [expr {[lindex $pair_x $j] + $bank_width + $row_halo}]
  set channel_x1 [expr {$channel_x0 + $bank_channel - 2 * $row_halo}]
  set names [lrange $fill_data [expr {64 * $j}] [expr {64 * $j + 63}]]
  if {$j == 1 && [info exists centre_gap]} {
    set names [concat $fill_control $names]
  }
  place_edge_pins $names north $channel_x0 $channel_x1
  puts [format "Floorplan: %d north pins over %.3f um from x %.3f um, pitch %.3f um" \
    [llength $names] [expr {$channel_x1 - $channel_x0}] $channel_x0 [expr {($channel_x1 - $channel_x0) / [llength $names]}]]
}
if {![info exists centre_gap]} {
  set gap_x0 [expr {[lindex $pair_x 0] + $pair_width + $row_halo}]
  set gap_x1 [expr {[lindex $pair_x 1] - $row_halo}]
  place_edge_pins $fill_control north $gap_x0 $gap_x1
}

# register port, clocks, resets and scan in the gap between pairs 1 and 2
set gap_x0 [expr {[lindex $pair_x 1] + $pair_width + $row_halo}]
set gap_x1 [expr {[lindex $pair_x 2] - $row_halo}]
place_edge_pins [concat [port_bits scan_in*] scan_en [port_bits reg_addr*] [port_bits reg_wdata*] \
  reg_req reg_we rst_n clk reg_clk reg_rst_n reg_ack [port_bits reg_rdata*] [port_bits scan_out*]] \
  south $gap_x0 $gap_x1

set unplaced [lmap term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] in {PLACED FIXED FIRM LOCKED COVER}} continue
  $term getName
}]
if {[llength $unplaced]} {
  utl::error FLW 901 "Pins without a place: $unplaced"
}
