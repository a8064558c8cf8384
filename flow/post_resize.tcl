#==============================================================================
# post_resize.tcl    Functional mode and supplies after placement repair
#==============================================================================

set_case_analysis 0 [get_ports scan_en]
global_connect
