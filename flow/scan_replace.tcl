#==============================================================================
# scan_replace.tcl    Plain flip-flops swapped for scan flip-flops
#==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set scan_enable [[$block findBTerm scan_en] getNet]

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  return $area
}

set area_before [cell_area $block]

#------------------------------------------------------------------------------
# Flops left plain
#------------------------------------------------------------------------------
# The reset synchronizers stay plain and outside the chains, so that shifting
# never disturbs the synchronized resets.
set plain_pattern {^(u_core_reset_sync|u_reg_reset_sync|u_core_reset_reg_sync)[./]}

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------
# scan_replace crashes on ASAP7, so each flop is replaced in odb. The SDFH
# keeps the name, D, CLK and QN of the flop it replaces. SDFH has only QN, so
# only QN flops have a twin of the same polarity.
set swapped [dict create]
set kept    [dict create]
set unscannable {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    continue
  }
  set name [$inst getName]

  if {[regexp {^SDF} $master_name]} {
    dict incr kept [list $master_name "already scan"]
    continue
  }
  if {[regexp $plain_pattern $name]} {
    dict incr kept [list $master_name "reset synchronizer"]
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    dict incr kept [list $master_name "no scan twin"]
    lappend unscannable $name
    continue
  }

  # same drive, same Vt where the library has it
  set scan_master NULL
  foreach candidate [list $flavour L R SL] {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$candidate]
    if {$scan_master ne "NULL"} break
  }
  if {$scan_master eq "NULL"} {
    dict incr kept [list $master_name "no SDFH$drive loaded"]
    lappend unscannable $name
    continue
  }

  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 901 "Flop $name drives nothing."
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D]   connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN]  connect $output
  [$scan findITerm SE]  connect $scan_enable

  # SI sits on the flop's own QN until the chains are stitched. It is then
  # driven in every timed stage, and no tie pulls the flops together in
  # global placement.
  [$scan findITerm SI]  connect $output

  $scan setOrient $orient
  $scan setOrigin {*}$origin
  $scan setPlacementStatus $status

  dict incr swapped [list $master_name [$scan_master getName]]
}

#------------------------------------------------------------------------------
# Counts
#------------------------------------------------------------------------------
set total_swapped 0
dict for {key count} $swapped {
  puts [format "scan_replace: swapped  %-24s -> %-22s %6d" {*}$key $count]
  incr total_swapped $count
}
set total_kept 0
dict for {key count} $kept {
  puts [format "scan_replace: kept     %-24s    %-22s %6d" {*}$key $count]
  incr total_kept $count
}
puts [format "scan_replace: %d flops swapped, %d kept, cell area %.1f -> %.1f um2" \
  $total_swapped $total_kept [expr {double($area_before) / $dbu / $dbu}] \
  [expr {double([cell_area $block]) / $dbu / $dbu}]]

if {[llength $unscannable]} {
  utl::error FLW 902 "No scan flop for [llength $unscannable] flops, first [lindex $unscannable 0]."
}
