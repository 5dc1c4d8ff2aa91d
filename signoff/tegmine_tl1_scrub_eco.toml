# Tegmine-TL1 release 1.1: the forced scrub, a functional ECO on release
# 1.0's routed database

include = "signoff/tegmine_tl1.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/tegmine_tl1.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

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
reason = "scan flops replace the plain ones after floorplan and the chains are stitched by location after the first global placement; the ECO stitches its new flops into the nearest chains"

# Start: release 1.0's routed database
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the signed-off layout of release 1.0"
# The gates that the ECO's netlist patch removes: their loads moved to the
# changed logic and nothing else reads them (build/eco/patch.rpt lists
# them). Every other start cell keeps its place.
except = [
  "_056382_", "_056383_", "_056665_", "_056666_", "_056673_", "_056674_",
  "_057465_", "_057868_", "_057869_", "_058934_", "_067610_", "_068003_",
  "_068018_", "_068122_", "_068123_", "_068599_", "_068600_", "_068602_",
  "_068603_", "_068686_", "_068861_", "_068890_", "_069041_", "_069063_",
  "_069066_", "_069264_", "_070476_", "_071542_", "_071545_", "_073611_",
  "_074223_", "_076080_", "_076082_", "_076118_", "_077157_", "_077382_",
  "_077767_", "_077782_", "_077783_", "_077792_", "_079168_", "_080332_",
  "_080342_", "_080343_", "_080504_", "_080648_", "_080649_", "_080686_",
  "_080775_", "_081806_", "_081807_", "_081808_", "_085203_", "_085204_",
  "_085205_", "_087626_", "_087747_", "_087748_", "_087749_", "_087751_",
  "_089317_", "_089318_", "_089320_", "_090095_", "_090096_", "_091803_",
  "_091888_", "_092074_", "_092075_", "_092365_", "_092481_", "_093015_",
  "_093016_", "_095131_", "_095144_", "_095145_", "remap23346", "remap23347",
  "remap23350", "remap23351",
]

# Longest time between two steps of the walk under full load, at the
# specification's bounds (Forced scrub, Cost and bound): 2,048 cycles of
# force count, 4 from read to step, and the cycles that fill beats or
# completions take
[[goal]]
figure = "bench_scrub_bank_step_cycles"
max = 2100

[[goal]]
figure = "bench_scrub_copy_step_cycles"
max = 2100

[[goal]]
figure = "bench_scrub_tag_step_cycles"
max = 1075

# Size of the ECO, at the specification's bounds (Release 1.1): the patch's
# cells and the repair's buffers, the patch's removed gates, no start cell
# moved, threshold swaps only, and about four nets routed again per added
# cell
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 2000
