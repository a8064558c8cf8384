#==============================================================================
# bank_pin_bound.tcl    Least distance a common crossbar centre can reach
#==============================================================================
# usage: STAGE_DB=FILE.odb openroad -exit -no_init scripts/bank_pin_bound.tcl
#
# For the floorplan record: over every point of the block, the smallest
# value of the largest Manhattan distance from that point to a bank read pin
# (rd_out of all 16 banks). In u = x + y and v = x - y a Manhattan distance
# is the larger of |du| and |dv|, so the best point lies at the middle of
# both ranges and the bound is the larger half-range. A route from every
# read pin to one crossbar centre cannot be shorter than this bound. The
# script reads pins only and judges nothing; it ends with status 1 when a
# bank or pin is missing.

proc fail {message} {
  puts "bank_pin_bound FAIL  $message"
  exit 1
}

if {![info exists env(STAGE_DB)] || ![file readable $env(STAGE_DB)]} {
  fail "cannot read STAGE_DB"
}
read_db $env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set us {}
set vs {}
set xs {}
set ys {}
for {set bank 0} {$bank < 16} {incr bank} {
  set inst [$block findInst "gen_bank\\\[$bank\\\].u_bank.u_ram"]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    fail "bank $bank is missing or not placed"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    set iterm [$inst findITerm "rd_out\[$bit\]"]
    if {$iterm eq "NULL"} {
      fail "bank $bank has no rd_out\[$bit\]"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend xs $x
    lappend ys $y
    lappend us [expr {$x + $y}]
    lappend vs [expr {$x - $y}]
  }
}

proc span {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set u_mid [expr {([tcl::mathfunc::max {*}$us] + [tcl::mathfunc::min {*}$us]) / 2}]
set v_mid [expr {([tcl::mathfunc::max {*}$vs] + [tcl::mathfunc::min {*}$vs]) / 2}]
set bound [expr {max([span $us], [span $vs]) / 2}]
puts [format "bank_pin_bound: %s, 1024 read pins, x %.1f to %.1f um, y %.1f to %.1f um" \
  [file tail $env(STAGE_DB)] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
  [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
puts [format "bank_pin_bound: no centre is nearer than %.1f um (Manhattan) to every read pin; a best centre is (%.1f, %.1f) um" \
  $bound [expr {($u_mid + $v_mid) / 2}] [expr {($u_mid - $v_mid) / 2}]]
