#==============================================================================
# pre_resize.tcl    Scan enable released for placement design repair
#==============================================================================

# The scan enable reaches every clock gate and scan flip-flop. A net held
# constant is not repaired, so the enable is released while repair_design
# buffers it. post_resize.tcl holds it at 0 again.
unset_case_analysis [get_ports scan_en]
