#==============================================================================
# post_synth.tcl    Scan swap, then the stage database and SDC
#==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/scan_replace.tcl
source $flow_dir/keep_sdc.tcl
