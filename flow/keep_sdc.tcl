#==============================================================================
# keep_sdc.tcl    Project SDC as the constraints of a flow stage
#==============================================================================
# write_sdc leaves out set_timing_derate, and the stages after this one read
# the stage SDC. The database is therefore written here, the project's own
# SDC is copied beside it, and the flow is stopped from writing either again.
# Synthesis and floorplan are the stages that write an SDC before the tree.

set stage [expr {[llength [[ord::get_db_block] getRows]] ? "2_1_floorplan" : "1_synth"}]
orfs_write_db $::env(RESULTS_DIR)/$stage.odb
file copy -force $::env(PROJECT_SDC) $::env(RESULTS_DIR)/$stage.sdc
file mtime $::env(RESULTS_DIR)/$stage.sdc [clock seconds]
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0
