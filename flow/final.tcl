#==============================================================================
# final.tcl    Grid resistance and mode for the final report
#==============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the grid (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final figures are those of functional mode, with scan_en held at 0 as
# sign-off holds it; with it free, scan_en reaches scan_out[7] as a crossing
# bounded to 889 ps against an output delay of 4 ns.
set_case_analysis 0 [get_ports scan_en]
