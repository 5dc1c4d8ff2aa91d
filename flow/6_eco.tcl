# Timing ECO on the routed database

source [file join [file dirname [info script]] corners.tcl]

# Extracted wires first, then the constraints, as in the finishing stage
read_db $results_dir/6_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
read_spef $results_dir/6_route.spef
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set figures [timing_figures]
puts "routed: $figures"

# Margins
# Sign-off must keep 5 ps of hold and 10 ps of setup. The flow's extraction
# and sign-off's differ, so the stage aims at those margins plus what the
# flow reads better than sign-off, measured on the full sign-off run of
# e6ccbc3: FF hold 7.1 ps here against 2.5 ps at sign-off, on paths into the
# checker's bank macros behind their clock gates (the clean build of 77d5d09,
# before the gates, had 4.1 ps against 2.0 ps), and SS setup 11.7 ps here
# against 28.7 ps. Where the flow reads worse, no credit is taken.
set signoff_hold_margin 5.0
set signoff_setup_margin 10.0
set hold_flow_optimism 4.6
set setup_flow_optimism -17.0
set hold_margin [expr {$signoff_hold_margin + max(0.0, $hold_flow_optimism)}]
set setup_margin [expr {$signoff_setup_margin + max(0.0, $setup_flow_optimism)}]
puts [format "ECO margins: hold %.1f ps, setup %.1f ps" $hold_margin $setup_margin]
set hold_worst [expr {min([dict get $figures hold_wns_ss_ps], [dict get $figures hold_wns_ff_ps], \
  [dict get $figures shift_hold_wns_ss_ps], [dict get $figures shift_hold_wns_ff_ps])}]
set setup_worst [dict get $figures setup_wns_ss_ps]

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Scan enable leaves
# Case analysis holds scan_en in both modes, so repair never sees the slew
# on its tree, which sign-off checks against the library's 320 ps. A leaf
# whose flops the final placement spread apart (one over 100 um, 340 ps at
# its far pins at SS) is upsized here, with the case analysis lifted to
# find it.
set scan_limit 300.0
set slow_leaves {}
unset_case_analysis [get_ports scan_en]
foreach inst [$block getInsts] {
  if {![regexp {^scan_en_[a-z]+_0_[0-9]+$} [$inst getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
    }
  }
  if {$worst > $scan_limit} {
    lappend slow_leaves $inst
    puts [format "scan enable leaf %s: %.1f ps at its farthest pin" [$inst getName] $worst]
  }
}
set_case_analysis 0 [get_ports scan_en]

if {$hold_worst >= $hold_margin && $setup_worst >= $setup_margin && ![llength $slow_leaves]} {
  puts "no endpoint below the margins, the routed database stands"
  set edited 0
} else {
  set edited 1

  # Pins of every net and place of every cell before the edits
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]]
  }
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair
  global_route -start_incremental
  foreach inst $slow_leaves {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    $inst setDoNotTouch 1
  }
  if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_hold $hold_margin
  group_new_cells

  # Only new and resized cells move
  # The routed cells are locked while the new ones are legalized around
  # them, so no routed net loses its pins.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Wires of the nets whose pins changed or moved are routed again
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]]
    set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [expr {[dict exists $cells_before [$inst getName]] ? [dict get $cells_before [$inst getName]] : ""}]
      if {$before eq "" || [lindex $before 0] ne [$inst getLocation] || [lindex $before 1] ne [[$inst getMaster] getName]} {
        set moved 1
      }
    }
    if {$moved && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched $moved
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $touched nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports_dir/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
save_stage 6_eco

# Router violations and timing on extracted wires
drt::check_drc -output_file $reports_dir/6_eco_drc_check.rpt
set stream [open $reports_dir/6_eco_drc_check.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_eco.spef
read_spef $results_dir/6_eco.spef
set figures [timing_figures]
puts "after the ECO: router violations $violations, $figures"
set stream [open $reports_dir/6_eco.txt w]
puts $stream "edited $edited"
puts $stream "router_violations $violations"
dict for {name value} $figures {
  puts $stream "$name $value"
}
close $stream
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/6_eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/6_eco_hold.rpt
