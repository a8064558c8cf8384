#==============================================================================
# func.sdc    Functional-mode constraints of occ
#==============================================================================
# Times in ps and loads in fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
set clk_period     889
set reg_clk_period 10000

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# Scan shift is off in functional operation, so the scan muxes and the test
# enables of the clock gates are held at their functional value. A flow step
# that must see the enable free (buffering its net, hold repair of the shift
# paths) releases it and holds it again.
set_case_analysis 0 [get_ports scan_en]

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
# Core clock interfaces
#------------------------------------------------------------------------------
set core_arrival [at_mean_arrival clk]

# cluster in
set_input_delay  {*}$core_arrival -max 400 [get_ports {cin_valid* cin_data*}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {cin_valid* cin_data*}]
set_output_delay {*}$core_arrival -max 400 [get_ports cin_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports cin_ready]

# tile fill
set_input_delay  {*}$core_arrival -max 490 [get_ports {fill_valid fill_data* fill_addr* fill_beat*}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {fill_valid fill_data* fill_addr* fill_beat*}]
set_output_delay {*}$core_arrival -max 490 [get_ports fill_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports fill_ready]

# verdict out
set_input_delay  {*}$core_arrival -max 445 [get_ports vout_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports vout_ready]
set_output_delay {*}$core_arrival -max 445 [get_ports {vout_valid* vout_data*}]
set_output_delay {*}$core_arrival -min 0   [get_ports {vout_valid* vout_data*}]

# scan: chains 0 to 6 are clocked by clk
set scan_budget [expr {0.4 * $clk_period}]
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_arrival -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0            $core_scan_inputs
set_output_delay {*}$core_arrival -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0            $core_scan_outputs

#------------------------------------------------------------------------------
# Register port interface
#------------------------------------------------------------------------------
set reg_arrival [at_mean_arrival reg_clk]

set_input_delay  {*}$reg_arrival -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$reg_arrival -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_arrival -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_arrival -min 0    [get_ports {reg_ack reg_rdata*}]

# scan: chain 7 holds the reg_clk flip-flops
set_input_delay  {*}$reg_arrival -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_arrival -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$reg_arrival -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_arrival -min 0    [get_ports {scan_out[7]}]

#------------------------------------------------------------------------------
# Resets and clock crossings
#------------------------------------------------------------------------------
# Both resets are asynchronous inputs that enter through occ_reset_sync.
# Their paths are bounded to one core period and carry no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register access crosses between clk and reg_clk by a four-phase
# request and acknowledge through two-flop synchronizers, with address, data
# and read data held stable while they are sampled. Every path between the
# two clocks is bounded to one core period and carries no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
