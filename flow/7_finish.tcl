# Fill, final checks, and the final database, DEF and netlist

source [file join [file dirname [info script]] corners.tcl]

# The constraints are read only once the extracted wires are in, as
# sign-off reads them: the register that the port delays count from is
# chosen then, nearest the mean clock arrival on those wires.
read_db $results_dir/6_eco.odb
set block [ord::get_db_block]

# Fill
# Plain fillers only: they carry nothing but the rails, so they cannot
# come too close to the routed wires. Each threshold has its own, since a
# gap takes the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Supplies, with every filler and buffer joined
check_power_grid -net VDD
check_power_grid -net VSS

# Final database
# Written before extraction, which drops the router's patches from the
# database in memory.
save_stage 6_final
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $results_dir/6_final.v

# Router violations
drt::check_drc -output_file $reports_dir/6_final_drc.rpt
set stream [open $reports_dir/6_final_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream

# Timing on extracted wires
# One set of extraction rules serves both corners. The SPEF is kept for the
# clock and cell-share measurements.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set figures [timing_figures]
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports_dir/6_final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports_dir/6_final_hold.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -format full_clock_expanded -digits 1 > $reports_dir/6_final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_electrical.rpt
report_clock_latency -corner ss > $reports_dir/6_final_clock.rpt
report_clock_latency -corner ff >> $reports_dir/6_final_clock.rpt
report_cell_usage > $reports_dir/6_final_cells.rpt
report_design_area

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $inst]} {
    continue
  }
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set stream [open $reports_dir/6_final.txt w]
puts $stream "router_violations $violations"
puts $stream "cells $cells"
puts $stream [format "cell_area_um2 %.1f" $area]
dict for {name value} $figures {
  puts $stream "$name $value"
}
close $stream
puts [exec cat $reports_dir/6_final.txt]
