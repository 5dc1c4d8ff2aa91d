# Tegmine-TL1 functional mode, in ps and fF

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable held low, so every scan flop and clock gate runs from its functional input.
set_case_analysis 0 [get_ports scan_en]

# Neighbouring drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros, typical view only
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge (texture address and filter unit)
set north_inputs [get_ports {req_valid req_addr[*] req_id[*] req_type[*] resp_ready}]
set north_outputs [get_ports {req_ready resp_valid resp_data[*] resp_id[*]}]
set_input_delay {*}$outside -max 350 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 350 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# South edge (L2 fabric stop)
set south_inputs [get_ports {miss_ready fill_valid fill_data[*] fill_id[*] fill_beat}]
set south_outputs [get_ports {miss_valid miss_addr[*] miss_id[*] fill_ready}]
set_input_delay {*}$outside -max 550 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 550 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# East edge (safety island and test)
set east_inputs [get_ports {fault_ready scan_en scan_in[*]}]
set east_outputs [get_ports {fault_valid fault_level[*] fault_syndrome[*] scan_out[*]}]
set_input_delay {*}$outside -max 500 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 500 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Reset
# rst_n is asynchronous to clk and is caught by the two-flop synchronizer in
# u_reset. The bound keeps the wire from the pin to the first stage short, so
# that stage keeps most of a cycle to settle. A hold check has no meaning for
# an asynchronous input, so it is dropped for this port alone. The zero input
# delay only gives the port an arrival, so that a check for unconstrained
# endpoints counts the first stage as timed. The bound still sets its limit.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
