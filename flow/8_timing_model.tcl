# Liberty timing model of the final layout at one corner

# One corner a session, given by VIEW_CORNER. With both loaded, the fast
# model takes the slow corner's minimum period.
set corner $::env(VIEW_CORNER)
if {$corner ni {ss ff}} {
  error "VIEW_CORNER is $corner, not ss or ff"
}

# Libraries of the corner
# The common setup reads the slow files, so at ff each name is mapped to
# its fast twin. The SRAMs' single typical view serves both.
if {$corner eq "ff"} {
  rename read_liberty read_liberty_slow
  proc read_liberty {file} {
    read_liberty_slow [string map {_SS_ _FF_} $file]
  }
}
source [file join [file dirname [info script]] setup.tcl]
if {$corner eq "ff"} {
  rename read_liberty {}
  rename read_liberty_slow read_liberty
}

# Extracted wires, then the constraints with the clock through the tree
# The constraints carry no set_driving_cell, whose delay on the clock port
# can go into every arc.
set final_dir $::env(FINAL_DIR)
read_db $final_dir/6_final.odb
read_spef $final_dir/6_final.spef
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Worst paths, then the model
# The writer derates the checks but not the clock-to-output delays, which
# scripts/derate_model.py scales afterwards.
report_checks -path_delay max -group_path_count 3 -digits 1 > $reports_dir/model_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports_dir/model_${corner}_hold.rpt
file mkdir [file dirname $::env(VIEW_MODEL)]
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEW_MODEL)
