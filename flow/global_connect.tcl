#==============================================================================
# global_connect.tcl    Supply pins of cells added by the flow
#==============================================================================
# Port buffers, repair buffers and resized cells come without supply
# connections, so the rules that pdn.tcl stored in the database are applied
# again after every step that adds cells.

global_connect
