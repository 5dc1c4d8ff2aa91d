# Clock skew at the flops and insertion delay to flops and SRAM clock pins, at one corner
#
# openroad -exit -no_splash scripts/clock_report.tcl, with
#   PLATFORM_DIR   the ASAP7 platform folder
#   CLOCK_DEF      the routed DEF
#   CLOCK_SPEF     its extracted parasitics; left empty, wires are estimated from the placement
#   CLOCK_SDC      the constraints
#   CLOCK_CORNER   SS or FF
#   CLOCK_REPORT   the report to write
# It exits with 1 when a figure breaks its limit.

# Limits of the specification, in ps
set skew_limit 80.0
set insertion_limit 350.0
set insertion_budget 300.0

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF}} {
  error "CLOCK_CORNER must be SS or FF, not $corner"
}

# Libraries of the one corner
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*]
foreach macro $sram_masters {
  read_liberty $lib_dir/$macro.lib
}

# Layout and constraints
read_def $::env(CLOCK_DEF)
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Clock pins of flops and SRAMs
# An arrival counts midway between its early and late edge, as the port
# budgets count it, so that the derates of the tree do not pass for skew.
# Insertion is the late edge.
set block [ord::get_db_block]
set flops {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "[get_full_name $pin] is not reached by a clock"
  }
  set entry [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $late]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $entry
  } else {
    lappend flops $entry
  }
}
# Macro clock pins that the Liberty marks as clocks but checks nothing
# against, such as the register files' write clock, are counted too.
set counted [lmap entry $srams {lindex $entry 0}]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master ni $sram_masters} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set port [get_lib_pins -quiet $master/[get_property $pin lib_pin_name]]
    if {$port eq "" || ![get_property $port is_clock] || [get_full_name $pin] in $counted} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      error "[get_full_name $pin] is not reached by a clock"
    }
    lappend srams [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $late]
  }
}

if {![llength $flops] || ![llength $srams]} {
  error "found [llength $flops] flop and [llength $srams] SRAM clock pins"
}

proc extreme {entries index order} {
  return [lindex [lsort -real -$order -index $index $entries] 0]
}
set earliest [extreme $flops 1 increasing]
set latest [extreme $flops 1 decreasing]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $flops {lindex $entry 1}]] / [llength $flops]}]
set flop_insertion [extreme $flops 2 decreasing]
set sram_insertion [extreme $srams 2 decreasing]
set sram_early [extreme $srams 1 increasing]
set sram_late [extreme $srams 1 decreasing]

# Report
set failures {}
set stream [open $::env(CLOCK_REPORT) w]
puts $stream "corner $corner"
puts $stream [format "flop_clock_pins %d" [llength $flops]]
puts $stream [format "sram_clock_pins %d" [llength $srams]]
puts $stream [format "flop_skew_ps %.1f (%s %.1f to %s %.1f)" $skew [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
puts $stream [format "flop_mean_arrival_ps %.1f" $mean]
puts $stream [format "flop_insertion_ps %.1f (%s)" [lindex $flop_insertion 2] [lindex $flop_insertion 0]]
puts $stream [format "sram_insertion_ps %.1f (%s)" [lindex $sram_insertion 2] [lindex $sram_insertion 0]]
puts $stream [format "sram_offset_ps %.1f to %.1f (flop mean less SRAM arrival)" \
  [expr {$mean - [lindex $sram_late 1]}] [expr {$mean - [lindex $sram_early 1]}]]
if {$skew > $skew_limit} {
  lappend failures [format "skew at the flops %.1f ps is over %.0f ps" $skew $skew_limit]
}
foreach {what entry} [list flops $flop_insertion "SRAM clock pins" $sram_insertion] {
  set insertion [lindex $entry 2]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion delay to the %s %.1f ps is over %.0f ps" $what $insertion $insertion_limit]
  } elseif {$insertion > $insertion_budget} {
    puts $stream [format "note: insertion delay to the %s %.1f ps is over the %.0f ps budget" $what $insertion $insertion_budget]
  }
}
foreach failure $failures {
  puts $stream "FAIL $failure"
}
puts $stream [expr {[llength $failures] ? "clock: FAIL" : "clock: PASS"}]
close $stream
puts [exec cat $::env(CLOCK_REPORT)]
if {[llength $failures]} {
  exit 1
}
