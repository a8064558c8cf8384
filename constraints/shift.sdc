#==============================================================================
# shift.sdc    Scan-shift constraints of occ
#==============================================================================
# Times in ps and loads in fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
# The tester drives both clocks in phase at 100 MHz. No chain crosses
# between them; the functional paths between them are bounded under Clock
# crossings below.
set clk_period 10000

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# Shift selects the scan input of every scan flip-flop and opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

#------------------------------------------------------------------------------
# Drivers, loads and derates
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty views are typical-only, so the macros carry twice the
# derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

#------------------------------------------------------------------------------
# Core clock ports
#------------------------------------------------------------------------------
set port_budget  [expr {0.4 * $clk_period}]
set core_arrival [at_mean_arrival clk]
set core_inputs  [get_ports {cin_valid* cin_data* vout_ready fill_valid fill_data* fill_addr* fill_beat* scan_en
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cin_ready vout_valid* vout_data* fill_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_arrival -max $port_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0            $core_inputs
set_output_delay {*}$core_arrival -max $port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0            $core_outputs

#------------------------------------------------------------------------------
# Register port
#------------------------------------------------------------------------------
set reg_arrival [at_mean_arrival reg_clk]
# Chain 7 holds the reg_clk flip-flops, so its scan ports are timed
# against reg_clk.
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]

set_input_delay  {*}$reg_arrival -max $port_budget $reg_inputs
set_input_delay  {*}$reg_arrival -min 0            $reg_inputs
set_output_delay {*}$reg_arrival -max $port_budget $reg_outputs
set_output_delay {*}$reg_arrival -min 0            $reg_outputs

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------
# Both resets stay asynchronous inputs through occ_reset_sync in this mode.
# Their paths are bounded to one core period and carry no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

#------------------------------------------------------------------------------
# Clock crossings
#------------------------------------------------------------------------------
# No chain crosses between clk and reg_clk, so the only paths between them
# are the register access's functional paths into the D inputs of the
# synchronizers and of the registers that they guard. Shift selects SI on
# every scan flip-flop, so those D inputs are not sampled in this mode. As in
# functional mode, every path between the two clocks is bounded to one core
# period and carries no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
