# Pins on the edges that the data flow gives

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_macros

set block [ord::get_db_block]
set die [$block getDieArea]

# Clock and reset
# The clock enters over the lockstep band, where the tree's root will sit,
# so the main, band and checker subtrees are balanced from the middle.
set band [family_span band]
set centre [microns [expr {([lindex $band 0] + [lindex $band 2]) / 2}]]
set top_edge [microns [$die yMax]]
place_pin -pin_name clk -layer M5 -location [list $centre $top_edge] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 2.0}] $top_edge] -force_to_die_boundary

# Buses on their edges, near the logic they serve
constrain_pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

save_stage 2_2_pins
