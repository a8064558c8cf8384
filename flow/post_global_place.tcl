#==============================================================================
# post_global_place.tcl    Supplies of new cells, then scan stitching
#==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/global_connect.tcl
source $flow_dir/scan_stitch.tcl
