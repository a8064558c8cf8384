#==============================================================================
# views_sdc_readback.tcl    Times the block with a stand-alone mode SDC
#==============================================================================
# usage: VIEWS_DB=6_final.odb FLOW_VARS=vars.tcl VIEWS_DIR=DIR MODE=func|shift
#          openroad -exit -no_init scripts/views_sdc_readback.tcl
#
# Reads occ_MODE.sdc of make views, as a chip team would, without the
# constraint helper that the mode files source, with the kit's Liberty at
# SS, TT and FF (typical SRAM views) and the views' own SPEF of each corner.
# It prints the worst setup and hold slack at each corner, for the views
# record to set beside sign-off's figures. A missing file, an SDC that the
# timer cannot read or a corner without a figure ends it with status 1.

proc fail {message} {
  puts "views_sdc_readback FAIL  $message"
  exit 1
}

foreach name {VIEWS_DB FLOW_VARS VIEWS_DIR MODE} {
  if {![info exists env($name)]} {
    fail "$name is not set"
  }
}
set mode  $env(MODE)
set views $env(VIEWS_DIR)
set sdc   $views/occ_$mode.sdc
foreach file [list $env(VIEWS_DB) $env(FLOW_VARS) $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
# The helper is not read: the copy must stand alone.
if {[catch {exec grep -c {signoff\|source } $sdc} count] == 0 && $count > 0} {
  fail "$sdc sources another file or names the sign-off helper"
}

source $env(FLOW_VARS)
source $env(PLATFORM_TCL)
set libraries [dict create \
  SS $env(WC_NLDM_LIB_FILES) \
  TT $env(TC_NLDM_LIB_FILES) \
  FF $env(BC_NLDM_LIB_FILES)]
define_corners {*}[dict keys $libraries]
dict for {corner files} $libraries {
  foreach lib [concat $files $env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $env(VIEWS_DB)
foreach corner [dict keys $libraries] {
  set spef $views/occ_$corner.spef
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  read_spef -corner $corner $spef
}
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
}

puts [format "%-6s %-6s %14s %14s" mode corner setup_ps hold_ps]
foreach corner [dict keys $libraries] {
  # in the Liberty's unit, ps; a corner without a path reads about 1e30
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  if {![string is double -strict $setup] || ![string is double -strict $hold] \
      || abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "no slack at $corner (setup $setup, hold $hold)"
  }
  puts [format "%-6s %-6s %+14.2f %+14.2f" $mode $corner $setup $hold]
}
