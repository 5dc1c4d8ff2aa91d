# Tegmine-TL1 sign-off, flat in ASAP7

include = "signoff/tegmine_tl1.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tegmine_tl1.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAM macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters through the two-flop synchronizer of u_reset"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan and the chains are stitched by location after the first global placement"

# Spare cells for metal-only changes (spare_*) have their inputs on their
# cluster's TIELO and their outputs open. The structure check finds
# nothing in them: with [[allow]] entries for spare_* under each kind of
# finding, it failed every entry as matching no finding. So they are not
# listed here, and the floorplan check counts and judges them.

# Longest time between two steps of the scrub walk under full load, at the
# specification's bounds (Forced scrub, Cost and bound): 1,024 cycles of
# force count for a bank row and 512 for a tag set, the 52 and 51 cycles
# that fill beats, completions and an invalidation take, and one cycle of
# the qualifier
[[goal]]
figure = "bench_scrub_bank_step_cycles"
max = 1077

[[goal]]
figure = "bench_scrub_copy_step_cycles"
max = 1077

[[goal]]
figure = "bench_scrub_tag_step_cycles"
max = 564

# Power on the sustained hit workload (Power): 20% below release 1.1's
# 121.99 mW, and the cells' own power, without the macros, 15% below its
# 33.3 mW
[[goal]]
figure = "power_mw"
max = 97.5

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.3
