#==============================================================================
# shift.sdc    Scan-shift constraints of occ
#==============================================================================
# Times in ps and loads in fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
# The tester drives both clocks in phase at 100 MHz, and no chain crosses
# between them, so they are timed together in this mode.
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
set core_inputs  [get_ports {cin_valid* cin_data* vout_ready fill_valid fill_data* fill_addr* fill_beat* scan_en scan_in*}]
set core_outputs [get_ports {cin_ready vout_valid* vout_data* fill_ready scan_out*}]

set_input_delay  {*}$core_arrival -max $port_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0            $core_inputs
set_output_delay {*}$core_arrival -max $port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0            $core_outputs

#------------------------------------------------------------------------------
# Register port
#------------------------------------------------------------------------------
set reg_arrival [at_mean_arrival reg_clk]
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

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
