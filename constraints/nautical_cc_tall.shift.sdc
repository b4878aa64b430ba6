# Nautical-CC tall outline, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

# Hold the chains in shift. This selects the scan input of every flop, opens every
# clock gate through its test enable and passes the last flop of each chain to scan_out.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Register files have a typical view only, so they get twice the derate
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Ports on clk: tile and line ports, chains 0 to 7
set clk_mean [at_mean_arrival clk]
set clk_inputs [get_ports {tile_valid tile_last tile_data[*] tile_addr[*] line_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {tile_ready line_valid line_last line_data[*] line_addr[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_mean -max 4000 $clk_inputs
set_input_delay {*}$clk_mean -min 0 $clk_inputs
set_output_delay {*}$clk_mean -max 4000 $clk_outputs
set_output_delay {*}$clk_mean -min 0 $clk_outputs

# Ports on cfg_clk: register port, chain 8
set cfg_mean [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_input_delay {*}$cfg_mean -max 4000 $cfg_inputs
set_input_delay {*}$cfg_mean -min 0 $cfg_inputs
set_output_delay {*}$cfg_mean -max 4000 $cfg_outputs
set_output_delay {*}$cfg_mean -min 0 $cfg_outputs

# The reset pins are asynchronous to both clocks and feed only the first flop of
# their 2-flop synchronizers. Bound that wire and drop the hold check, which has no
# launching edge to refer to.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay 900 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The two shift clocks come from separate pins with no phase relation, and the
# chains never cross between them. The functional paths between the domains end in
# synchronizers or qualified holding registers as in functional mode, so they keep
# the same bound and lose the hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
