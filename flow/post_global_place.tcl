#==============================================================================
# post_global_place.tcl    Scan stitching, then supplies of new cells
#==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/global_connect.tcl
