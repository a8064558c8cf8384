#==============================================================================
# final_timing.tcl    Final timing with the extracted parasitics per corner
#==============================================================================

# The final report reads the SPEF once for all corners, which leaves the
# fast corner a few ps off. Each corner reads it again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_corner_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_corner_timing.rpt]
