# Nautical-CC 1,200 MHz grade, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

# Hold scan off. This keeps every clock gate under its functional enable and ties
# scan_out to 0 through its AND with scan_en.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Hold the scan inputs too. Each reaches only the scan pin of the first flop of
# its chain, which scan_en = 0 deselects, so no value of it reaches a register.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Tile port, west edge, on clk
set clk_mean [at_mean_arrival clk]
set tile_inputs [get_ports {tile_valid tile_last tile_data[*] tile_addr[*]}]
set_input_delay {*}$clk_mean -max 360 $tile_inputs
set_input_delay {*}$clk_mean -min 0 $tile_inputs
set_output_delay {*}$clk_mean -max 400 [get_ports tile_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports tile_ready]

# Line port, east edge, on clk
set line_outputs [get_ports {line_valid line_last line_data[*] line_addr[*]}]
set_output_delay {*}$clk_mean -max 450 $line_outputs
set_output_delay {*}$clk_mean -min 0 $line_outputs
set_input_delay {*}$clk_mean -max 500 [get_ports line_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports line_ready]

# Register port, south edge, on cfg_clk
set cfg_mean [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_mean -max 4000 $register_inputs
set_input_delay {*}$cfg_mean -min 0 $register_inputs
set_output_delay {*}$cfg_mean -max 4000 $register_outputs
set_output_delay {*}$cfg_mean -min 0 $register_outputs

# The reset pins are asynchronous to both clocks and feed only the first flop of
# their 2-flop synchronizers. Bound that wire to under one clk period and drop the
# hold check, which has no launching edge to refer to.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Every path between clk and cfg_clk ends in a 2-flop synchronizer (request and
# acknowledge levels) or carries data that a synchronized level qualifies while it
# is held (request fields, read data). Neither side reloads that data while the
# other may capture it, in reset as well. Bound these wires to under one clk period
# so that the qualified data settles before its qualifier, and drop the hold check,
# which the synchronizers make meaningless.
set_max_delay 800 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
