# Clock skew, insertion delay and clock gates at the flops and SRAM clock pins, at one corner
#
# openroad -exit -no_splash scripts/clock_report.tcl, with
#   PLATFORM_DIR   the ASAP7 platform folder
#   CLOCK_DEF      the routed DEF
#   CLOCK_SPEF     its extracted parasitics; left empty, wires are estimated from the placement
#   CLOCK_SDC      the constraints
#   CLOCK_CORNER   SS or FF
#   CLOCK_REPORT   the report to write
#   CLOCK_SINKS    optional: a table of every clock sink's arrival and hold
#                  slack, for comparing two layouts
# It exits with 1 when a figure breaks its limit or an SRAM clock pin has the
# wrong number of clock gates ahead of it.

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

# Clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {![llength $clock_ports]} {
  error "the constraints put no clock on a port"
}

# Layout instance of a timing cell
set block [ord::get_db_block]
proc layout_inst {cell} {
  global block
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

# Clock gates between a pin and the clock port
# The walk passes buffers and inverters and goes on from a gate's CLK pin.
# It returns {port gates}, nearest gate first, or {broken reason} when it
# meets any other cell, a net without a driver or another port.
set cell_kinds {}
proc clock_path {iterm} {
  global clock_ports cell_kinds
  set gates {}
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list broken "[[$iterm getMTerm] getName] of [[$iterm getInst] getName] is not connected"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        return [list port $gates]
      }
      if {[$bterm getIoType] eq "INPUT"} {
        return [list broken "net [$net getName] comes from port [$bterm getName], not the clock"]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list broken "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $cell_kinds $master]} {
      set lib_cell [get_lib_cells -quiet */$master]
      if {[string match ICG* $master]} {
        dict set cell_kinds $master gate
      } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        dict set cell_kinds $master buffer
      } else {
        dict set cell_kinds $master other
      }
    }
    switch [dict get $cell_kinds $master] {
      gate {
        lappend gates [string map {\\ ""} [$inst getName]]
        set iterm [$inst findITerm CLK]
      }
      buffer {
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
        if {[llength $inputs] != 1} {
          return [list broken "$master [$inst getName] has [llength $inputs] inputs"]
        }
        set iterm [lindex $inputs 0]
      }
      other {
        return [list broken "net [$net getName] is driven by $master [$inst getName]"]
      }
    }
  }
  return [list broken "no clock port within $step cells"]
}

# Arrival of a clock pin, midway and late
# The midway arrival, between the early and late edge, is the one that the
# port budgets count and the SRAM offsets below use. Insertion is the late
# edge.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "[get_full_name $pin] is not reached by a clock"
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

# Flop clock pins, gated and free
set flops {}
set flop_pins {}
set gated_flops {}
set free_flops {}
set flop_gates {}
set group_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [layout_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set entry [list [get_full_name $pin] {*}[arrival $pin]]
  lappend flops $entry
  lappend flop_pins $pin
  lassign [clock_path [$inst findITerm [get_property $pin lib_pin_name]]] status gates
  if {$status ne "port"} {
    error "clock of [get_full_name $pin]: $gates"
  }
  if {[llength $gates]} {
    lappend gated_flops $entry
    dict set flop_gates [lindex $gates 0] 1
  } else {
    lappend free_flops $entry
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    dict lappend group_arrivals [$group getName] [lindex $entry 1]
  }
}

# SRAM clock pins
# A bank macro's clock and a register file's write clock must come from the
# clock port through exactly one clock gate, a register file's read clock
# through none. The Liberty's clock pins are taken whether or not it checks
# anything against them, as it checks nothing against the write clock.
set gates_needed {clk 1 wclk 1 rclk 0}
set failures {}
set srams {}
set sram_gates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master ni $sram_masters} {
    continue
  }
  set inst [layout_inst $cell]
  set group [$inst getGroup]
  set group [expr {$group eq "NULL" ? "-" : [$group getName]}]
  foreach pin [get_pins -of_objects $cell] {
    set port [get_lib_pins -quiet $master/[get_property $pin lib_pin_name]]
    if {$port eq "" || ![get_property $port is_clock]} {
      continue
    }
    set name [get_full_name $pin]
    set port_name [get_property $pin lib_pin_name]
    if {![dict exists $gates_needed $port_name]} {
      error "no clock gate rule for $name"
    }
    lassign [clock_path [$inst findITerm $port_name]] status gates
    set gate -
    if {$status ne "port"} {
      lappend failures "$name: $gates"
      set gates {}
    } elseif {[llength $gates] != [dict get $gates_needed $port_name]} {
      lappend failures [format "%s: needs %s clock gate on its path from the clock port, found %s" $name \
        [dict get {0 no 1 one} [dict get $gates_needed $port_name]] [expr {[llength $gates] ? [join $gates ", "] : "none"}]]
    }
    if {[llength $gates]} {
      set gate [lindex $gates 0]
      dict set sram_gates $gate 1
    }
    if {$group eq "-"} {
      lappend failures "$name: its macro lies in no region group"
    } elseif {![dict exists $group_arrivals $group]} {
      error "group $group of $name holds no flops"
    }
    lappend srams [list $name {*}[arrival $pin] $gate $group]
  }
}

if {![llength $flops] || ![llength $srams]} {
  error "found [llength $flops] flop and [llength $srams] SRAM clock pins"
}
set all_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr all_gates
  }
}

# Skew with the derates in
# For two flops the skew is the late arrival of one less the early arrival
# of the other, less the late-early spread at the last pin their clock paths
# share (common path pessimism removal). The tree is walked up from every
# flop through the drivers of its clock nets, each driver pin keyed with the
# edge it passes for a rising edge at the flop.
proc clock_driver {pin} {
  global clock_ports
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] is not connected"
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_full_name $port] in $clock_ports} {
      return port
    }
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc edge_arrival {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "[get_full_name $pin] has no $edge clock arrival"
  }
  return [list $late $early]
}

set inverting {}
array set node_up {}
array set node_late {}
array set node_early {}
set node_late(port) 0.0
set node_early(port) 0.0
proc climb {driver edge} {
  global inverting node_up node_late node_early
  set key "[get_full_name $driver] $edge"
  if {[info exists node_up($key)]} {
    return $key
  }
  lassign [edge_arrival $driver $edge] node_late($key) node_early($key)
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set input_edge $edge
  } else {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      error "$master [get_full_name $cell] on the clock path has [llength $input] inputs"
    }
    if {![dict exists $inverting $master]} {
      dict set inverting $master [get_property [get_lib_cells -of_objects $cell] is_inverter]
    }
    set input_edge [expr {[dict get $inverting $master] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
  }
  set up [clock_driver $input]
  set node_up($key) [expr {$up eq "port" ? "port" : [climb $up $input_edge]}]
  return $key
}

array set child_late {}
array set child_early {}
array set node_children {}
foreach pin $flop_pins entry $flops {
  lassign [edge_arrival $pin rise] late early
  set child [lindex $entry 0]
  set driver [clock_driver $pin]
  set node [expr {$driver eq "port" ? "port" : [climb $driver rise]}]
  while {1} {
    set index "$node|$child"
    if {![info exists child_late($index)]} {
      lappend node_children($node) $child
      set child_late($index) [list $late [lindex $entry 0]]
      set child_early($index) [list $early [lindex $entry 0]]
    } else {
      if {$late > [lindex $child_late($index) 0]} {
        set child_late($index) [list $late [lindex $entry 0]]
      }
      if {$early < [lindex $child_early($index) 0]} {
        set child_early($index) [list $early [lindex $entry 0]]
      }
    }
    if {$node eq "port"} {
      break
    }
    set child $node
    set node $node_up($node)
  }
}

set skew -1e9
set skew_pair {}
foreach node [array names node_children] {
  set children $node_children($node)
  if {[llength $children] < 2} {
    continue
  }
  set by_late [lsort -real -decreasing -index 1 [lmap child $children {list $child [lindex $child_late($node|$child) 0]}]]
  set by_early [lsort -real -increasing -index 1 [lmap child $children {list $child [lindex $child_early($node|$child) 0]}]]
  set credit [expr {$node_late($node) - $node_early($node)}]
  foreach late_entry [lrange $by_late 0 1] {
    foreach early_entry [lrange $by_early 0 1] {
      if {[lindex $late_entry 0] eq [lindex $early_entry 0]} {
        continue
      }
      set value [expr {[lindex $late_entry 1] - [lindex $early_entry 1] - $credit}]
      if {$value > $skew} {
        set skew $value
        set skew_pair [list [lindex $child_late($node|[lindex $late_entry 0]) 1] [lindex $late_entry 1] \
          [lindex $child_early($node|[lindex $early_entry 0]) 1] [lindex $early_entry 1] [lindex $node 0] $credit]
      }
    }
  }
}
if {![llength $skew_pair]} {
  error "no two flops found below one clock pin"
}

proc extreme {entries index order} {
  return [lindex [lsort -real -$order -index $index $entries] 0]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set earliest [extreme $flops 1 increasing]
set latest [extreme $flops 1 decreasing]
set midpoint_skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set mean [mean [lmap entry $flops {lindex $entry 1}]]
set flop_insertion [extreme $flops 2 decreasing]
set sram_insertion [extreme $srams 2 decreasing]
set sram_early [extreme $srams 1 increasing]
set sram_late [extreme $srams 1 decreasing]

# Report
set stream [open $::env(CLOCK_REPORT) w]
puts $stream "corner $corner"
puts $stream [format "flop_clock_pins %d" [llength $flops]]
puts $stream [format "sram_clock_pins %d" [llength $srams]]
puts $stream [format "flop_skew_ps %.1f (late %s %.1f, early %s %.1f, common %s credit %.1f)" $skew {*}$skew_pair]
puts $stream [format "flop_midpoint_spread_ps %.1f (%s %.1f to %s %.1f)" $midpoint_skew [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
puts $stream [format "flop_mean_arrival_ps %.1f" $mean]
puts $stream [format "flop_insertion_ps %.1f (%s)" [lindex $flop_insertion 2] [lindex $flop_insertion 0]]
puts $stream [format "sram_insertion_ps %.1f (%s)" [lindex $sram_insertion 2] [lindex $sram_insertion 0]]
puts $stream [format "sram_offset_ps %.1f to %.1f (flop mean less SRAM arrival)" \
  [expr {$mean - [lindex $sram_late 1]}] [expr {$mean - [lindex $sram_early 1]}]]

# Gated and free flops
puts $stream [format "clock_gates %d (%d driving flops, %d driving SRAM clock pins)" \
  $all_gates [dict size $flop_gates] [dict size $sram_gates]]
foreach {kind entries} [list gated $gated_flops free $free_flops] {
  puts $stream [format "%s_flop_clock_pins %d" $kind [llength $entries]]
  if {![llength $entries]} {
    continue
  }
  set first [extreme $entries 1 increasing]
  set last [extreme $entries 1 decreasing]
  puts $stream [format "%s_flop_mean_arrival_ps %.1f" $kind [mean [lmap entry $entries {lindex $entry 1}]]]
  puts $stream [format "%s_flop_midpoint_spread_ps %.1f (%s %.1f to %s %.1f)" $kind [expr {[lindex $last 1] - [lindex $first 1]}] \
    [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1]]
}

# SRAM clock pins against their group
# The offset is the pin's arrival less the mean arrival of the flops in the
# macro's own region group. It is reported, not limited.
puts $stream [format "%-52s %8s %-14s %9s %8s  %s" "SRAM clock pin" "arrival" "group" "flop mean" "offset" "clock gate"]
foreach entry [lsort -index 0 $srams] {
  lassign $entry name middle late gate group
  if {$group eq "-"} {
    puts $stream [format "%-52s %8.1f %-14s %9s %8s  %s" $name $middle - - - $gate]
    continue
  }
  set group_mean [mean [dict get $group_arrivals $group]]
  puts $stream [format "%-52s %8.1f %-14s %9.1f %8.1f  %s" $name $middle $group $group_mean [expr {$middle - $group_mean}] $gate]
}

# Limits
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

# Sinks one by one: midway and late arrival, and the hold slack at the
# flop's data pin (none for an SRAM clock pin)
if {[info exists ::env(CLOCK_SINKS)] && $::env(CLOCK_SINKS) ne ""} {
  set table [open $::env(CLOCK_SINKS) w]
  puts $table "sink arrival_ps insertion_ps hold_ps"
  foreach entry $flops {
    lassign $entry name middle late
    regsub {/[^/]+$} $name {/D} data
    set hold -
    set data_pin [get_pins -quiet $data]
    if {$data_pin ne ""} {
      set slack [get_property $data_pin slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set hold [format %.2f $slack]
      }
    }
    puts $table [format "%s %.2f %.2f %s" $name $middle $late $hold]
  }
  foreach entry $srams {
    lassign $entry name middle late
    puts $table [format "%s %.2f %.2f -" $name $middle $late]
  }
  close $table
}
puts $stream [expr {[llength $failures] ? "clock: FAIL" : "clock: PASS"}]
close $stream
puts [exec cat $::env(CLOCK_REPORT)]
if {[llength $failures]} {
  exit 1
}
