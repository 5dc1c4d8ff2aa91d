# Global route, repair on its wires, and detailed route

source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage 5_cts

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Overflow: the gcell edges over capacity in a congestion report, which the
# router writes afresh on every call that names it
proc routed_overflow {report} {
  if {![file exists $report]} {
    error "no congestion report $report"
  }
  set stream [open $report]
  set overflow [regexp -all {violation type} [read $stream]]
  close $stream
  return $overflow
}

# Global route
# The lower layers keep 15% of their tracks back for the detailed router's
# pin access, the upper ones 10%. The platform's flat 25% left 459 tracks of
# overflow, 250 of them on M6 over the bank channels, where no pin needs
# access.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1
set congestion $reports_dir/6_route_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflow [routed_overflow $congestion]
puts "global route overflow: $overflow gcell edges"
estimate_parasitics -global_routing
puts "after global route: [timing_figures]"

# Repair on the global routes
# Each round of edits is legalized and routed again inside one incremental
# session, so later steps see the new wires.
global_route -start_incremental
repair_design
group_new_cells
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Hold is repaired with 8 ps in hand. Detailed routing has taken up to 8 ps
# of it back, and the ECO stage then needs only a few buffers to reach its
# margin.
global_route -start_incremental
repair_timing -setup
repair_hold 8
pad_hold_misses 8
group_new_cells
detailed_placement
set congestion $reports_dir/6_route_congestion_repaired.rpt
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
puts "overflow after the repairs' incremental routes: [routed_overflow $congestion] gcell edges"

# Guides for the detailed router
# The incremental updates reroute only the nets that the repairs touched,
# which crowds them where the cells went, and once left 28 edges over the
# reserve where a full route leaves two to five. The guides are made afresh.
set congestion $reports_dir/6_route_congestion_final.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflow [routed_overflow $congestion]

estimate_parasitics -global_routing
set figures [timing_figures]
puts "after repair on global routes: overflow $overflow gcell edges, $figures"

set stream [open $reports_dir/6_route_global.txt w]
puts $stream "overflow_edges $overflow"
dict for {name value} $figures {
  puts $stream "$name $value"
}
close $stream
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/6_route_global_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/6_route_global_hold.rpt
save_stage 6_1_global_route

# Detailed route only on a global route that fits and timing nearly met
# Overflow against the reserve may stay on at most 20 gcell edges, where the
# data macros' 266 pins come out into their bank channels. The reserve is
# what the detailed router finds short there, and its violations are
# counted afterwards. Setup may miss by 3% of the period here, since
# detailed routes have timed out 20 to 45 ps better than their global
# routes on this kit; hold by 5 ps.
set setup_worst [dict get $figures setup_wns_ss_ps]
set hold_worst [expr {min([dict get $figures hold_wns_ss_ps], [dict get $figures hold_wns_ff_ps], \
  [dict get $figures shift_hold_wns_ss_ps], [dict get $figures shift_hold_wns_ff_ps])}]
if {$overflow > 20 || $setup_worst < -30.0 || $hold_worst < -5.0} {
  error "not routed in detail: overflow on $overflow gcell edges, setup $setup_worst ps, hold $hold_worst ps"
}

# Detailed route
detailed_route -output_drc $reports_dir/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
save_stage 6_route

# Router violations and timing on extracted wires
drt::check_drc -output_file $reports_dir/6_route_drc_check.rpt
set stream [open $reports_dir/6_route_drc_check.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_route.spef
read_spef $results_dir/6_route.spef
set figures [timing_figures]
puts "after detailed route: router violations $violations, $figures"
set stream [open $reports_dir/6_route.txt w]
puts $stream "router_violations $violations"
dict for {name value} $figures {
  puts $stream "$name $value"
}
close $stream
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/6_route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/6_route_hold.rpt
