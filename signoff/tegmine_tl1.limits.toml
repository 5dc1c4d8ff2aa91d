# Tegmine-TL1 sign-off limits, from the specification (ASAP7, flat)

kind = "block"
kit = "asap7"

# planned size is about 52,000 cells; this is the ceiling at twice that
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# SRAM power estimates, added to each instance
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.0
fakeregfile_64x64 = 0.8

# clock, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# north edge: texture address and filter unit
[[timing.port]]
name = ["req_*", "resp_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# south edge: L2 fabric stop
[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# east edge: safety island and test
[[timing.port]]
name = ["fault_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# scan shift: every port at 40% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of the neighbouring units, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained hit workload (the requirements' 32 bytes a cycle), uncontended
# hit latency, mismatch flag
[[goal]]
figure = "bench_hit_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_mismatch_flag_cycles"
max = 3

# outline, fixed at RTL freeze: 53% of the frozen netlist's cells after scan
# insertion and its macros (22,352 um2) is a 42,174 um2 core; a 4:1 die
# around it with a ring of about 2 um is 44,350 to 44,600 um2 as rows and
# sites round
[[goal]]
figure = "die_area_um2"
max = 44600
