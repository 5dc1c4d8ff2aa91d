# Tegmine-TL1 scan shift mode, in ps and fF

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable held high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Every edge, at 40% of the shift period
set inputs [get_ports {req_valid req_addr[*] req_id[*] req_type[*] resp_ready
                       miss_ready fill_valid fill_data[*] fill_id[*] fill_beat
                       fault_ready scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset
# rst_n is asynchronous to clk and is caught by the two-flop synchronizer in
# u_reset. It is bounded and freed from hold as in functional mode, and the
# zero input delay again only gives the port an arrival.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
