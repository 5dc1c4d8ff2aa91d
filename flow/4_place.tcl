# Timing-driven placement, repair and legalization

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan

set block [ord::get_db_block]

# Global placement
# Placement leaves the netlist alone, because cells that it added would
# belong to no region.
global_placement -timing_driven -routability_driven -density 0.62 -keep_resize_below_overflow 0

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
group_new_cells

# Setup repair at the slow corner, with ideal clocks
# Repair also moves cells where timing wants them, regions aside, and
# legalizing then pulls some of them back into their regions. A second round
# on the legal placement repairs what that cost.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup
  group_new_cells
  detailed_placement
}

# Registers out of the pin strips
# The strips beside the check-bit macros lie under soft blockages, which
# the legalizer does not keep, and hold only spare buffers. Timing pulled
# two of the checker's bank read registers into one, 45 um from the nearest
# spare cluster. A register found under a soft blockage moves just past its
# nearest edge that is inside the core and clear of macros, and is
# legalized there.
proc in_box {box x y} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set core [$block getCoreArea]
set moved_registers 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![in_box $box $x $y]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach spot [list [list [expr {[$box xMin] - $width}] $y] [list [$box xMax] $y] \
        [list $x [expr {[$box yMin] - $height}]] [list $x [$box yMax]]] {
      lassign $spot sx sy
      set clear [expr {$sx >= [$core xMin] && $sx + $width <= [$core xMax] && $sy >= [$core yMin] && $sy + $height <= [$core yMax]}]
      foreach macro $macro_boxes {
        if {[in_box $macro $sx $sy] || [in_box $macro [expr {$sx + $width - 1}] [expr {$sy + $height - 1}]]} {
          set clear 0
        }
      }
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$clear && ($best eq "" || $distance < $best_distance)} {
        set best $spot
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no room beside the soft blockage for [$inst getName]"
    }
    $inst setLocation {*}$best
    incr moved_registers
  }
}
if {$moved_registers} {
  detailed_placement
}
puts "registers moved out of the pin strips: $moved_registers"
check_placement -verbose

# Macros legal: fixed inside the core, where the floorplan put them, and
# clear of each other
check_macros 0.0

# Supplies joined, the cells that repair added included
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Every endpoint constrained, now that the chains are stitched
set unconstrained $reports_dir/4_place_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $unconstrained
if {[file size $unconstrained]} {
  puts [exec head -40 $unconstrained]
  error "constraints leave endpoints or clocks open, see $unconstrained"
}

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $reports_dir/4_place_setup.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports_dir/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_place_electrical.rpt
report_cell_usage > $reports_dir/4_place_cells.rpt

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![is_physical_only $inst]} {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
set stream [open $reports_dir/4_place.txt w]
puts $stream [format "cells %d\nutilization %.4f\nworst_slack_ps %.1f\nwns_ps %.1f\ntns_ps %.1f" \
  $cells [expr {$cell_area / $core_area}] [worst_slack -max] [worst_negative_slack -max] [total_negative_slack -max]]
close $stream

save_stage 4_place

# Netlist for the equivalence check, without the taps
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $results_dir/4_place.v
