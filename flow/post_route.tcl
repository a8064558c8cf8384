#==============================================================================
# post_route.tcl    Global route figures and stage constraints
#==============================================================================

foreach corner {slow fast} {
  puts [format "Global route %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# Repair buffers take their supplies.
global_connect

#------------------------------------------------------------------------------
# Stage database and constraints
#------------------------------------------------------------------------------
# write_sdc drops set_timing_derate, so the later stages take the project's
# own constraints with the tree flag ahead of them.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
set source [open $::env(PROJECT_SDC)]
set stage  [open $::env(RESULTS_DIR)/5_1_grt.sdc w]
puts $stage "set ::clock_tree_built 1"
puts -nonewline $stage [read $source]
close $source
close $stage
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0
