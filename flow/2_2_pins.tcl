# Pins on the edges that the data flow gives, as release 1.1 placed them

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_macros

set block [ord::get_db_block]

# Pins of releases 1.0 and 1.1
# The block keeps its slot in the chip, so every pin stands where release
# 1.1's stood, from that release's pin order file. Shapes are those of the
# router's pin placer: 24 x 84 nm on M5, 84 x 24 nm on M4.
set stream [open [file join [file dirname [info script]] pins.csv]]
set rows [split [string trim [read $stream]] \n]
close $stream
set placed {}
foreach row $rows {
  if {[string match "#*" $row] || [string match "edge,*" $row]} {
    continue
  }
  lassign [split $row ,] edge position port direction layer x y
  set size [expr {$layer eq "M4" ? {0.084 0.024} : {0.024 0.084}}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  dict set placed $port 1
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no place in flow/pins.csv"
  }
}
puts "pins: [dict size $placed] placed from flow/pins.csv"

save_stage 2_2_pins
