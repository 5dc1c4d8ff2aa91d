# Worst paths of a sign-off run, again with input pins, so wire delay shows

# The sign-off run's own libraries, layout and parasitics of one corner
set run $::env(SIGNOFF_RUN)
set corner $::env(PATH_CORNER)
set stream [open $run/timing/func/$corner/sta.tcl]
regexp {set ::so::libs \[list ([^\]]*)\]} [read $stream] -> libraries
close $stream
suppress_message STA 1212
foreach library $libraries {
  read_liberty [string trim $library \"]
}
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

# Five worst of the clock's group, as in the sign-off report
set side [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 5 -path_group clk -format full_clock_expanded \
  -fields {input_pins slew cap fanout} -digits 4 > $::env(PATH_REPORT)
