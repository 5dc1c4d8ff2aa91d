# Final database of the metal-only ECO, from its spliced DEF

source [file join [file dirname [info script]] corners.tcl]
read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]

# Supply pins last, as in the base's database
# Read from a DEF, the supply pins come first, and the abstract lists its
# pins in the database's order. They are made again after the signal pins,
# so that the ECO's abstract equals the base's byte for byte.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set sig [$bterm getSigType]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $sig
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# Supplies of every cell, the spares that the edit used included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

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

# Router violations on the whole layout
drt::check_drc -output_file $reports_dir/6_final_drc.rpt
set stream [open $reports_dir/6_final_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream

# Timing on extracted wires, as at the base's finish
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set figures [timing_figures]
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports_dir/6_final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_electrical.rpt

set stream [open $reports_dir/6_final.txt w]
puts $stream "router_violations $violations"
dict for {name value} $figures {
  puts $stream "$name $value"
}
close $stream
puts [exec cat $reports_dir/6_final.txt]
