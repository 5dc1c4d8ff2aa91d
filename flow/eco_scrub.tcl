# Functional ECO of the forced scrub on release 1.0's routed database
#
# The netlist edits come from the patch generator, as calls to the eco_*
# procedures below. Every cell of the start database stays where it is:
# new cells are placed around the locked start cells, timing repair may
# only add cells or change new ones, and only the nets whose pins changed
# or moved are routed again.

source [file join [file dirname [info script]] corners.tcl]

set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set patch $::env(ECO_PATCH)

# Start database with its extracted wires
read_db $start_db
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
read_spef $start_spef
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set figures_start [timing_figures]
puts "start: $figures_start"

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Fill goes out first and is placed again by the finishing stage
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "removed $fillers fill cells"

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

# Edit procedures of the patch
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO patch: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO patch: no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO patch: net $name exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO patch: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "ECO patch: cell $name exists"
  }
  lappend ::eco_cells $inst
  return $inst
}

proc eco_flop {name master reference} {
  set inst [eco_cell $name $master]
  set model [find_inst $reference]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$model findITerm $pin] getNet]
  }
  lappend ::eco_flops $inst
}

proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO patch: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "ECO patch: $name/$pin is connected already"
  }
  $iterm connect [find_net $net]
}

proc eco_disconnect {name pin} {
  [[find_inst $name] findITerm $pin] disconnect
}

proc eco_remove_cell {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  incr ::eco_removed
}

proc eco_remove_net {name} {
  set net [find_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "ECO patch: net $name still has pins"
  }
  odb::dbNet_destroy $net
}

# Edits
set eco_cells {}
set eco_flops {}
set eco_removed 0
global_route -start_incremental
source $patch
puts "patch: [llength $eco_cells] cells added, [llength $eco_flops] of them flops, $eco_removed removed"

# First places of the new cells
# Each new cell goes to the mean place of the placed cells that its logic
# connects to (clock and scan pins left out, since a clock or scan enable
# net spans a whole cluster). Cells that connect only to other new cells
# wait for a later pass.
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED"} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
    [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

set waiting $eco_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set left {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst]
    if {![llength $centre]} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting $left
}
if {[llength $waiting]} {
  error "[llength $waiting] new cells connect to no placed cell"
}
group_new_cells

# Scan chains
# Each new flop joins the chain of the nearest start flop of its own copy,
# just ahead of it, so every flop stays on a chain and each chain grows by
# the flops stitched into it.
proc nearest_chain_flop {inst} {
  lassign [$inst getLocation] x y
  set family [family [[$inst getGroup] getName]]
  set best ""
  set distance 0
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || $other in $::eco_flops || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    if {[$other getGroup] eq "NULL" || [family [[$other getGroup] getName]] ne $family} {
      continue
    }
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $other
      set distance $d
    }
  }
  return $best
}

foreach flop $eco_flops {
  set next [nearest_chain_flop $flop]
  set si [$next findITerm SI]
  set previous [$si getNet]
  $si disconnect
  [$flop findITerm SI] connect $previous
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$flop getName]_scan]
    [$flop findITerm QN] connect $output
  }
  $si connect $output
  puts "scan: [$flop getName] stitched ahead of [$next getName]"
}

# Chain record
# Each chain is traced from its scan input through buffers and inverters
# (repair put inverter pairs on some flop outputs) to the next SI pin, so
# the record holds what the layout holds.
proc chain_next {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_next $output [expr {$inversions + [regexp {INV} $master]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

set stream [open $reports_dir/scan_chains.rpt w]
puts $stream "chain  region    length polarity  first flop ... last flop"
set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set inversions 0
  while 1 {
    set next [chain_next $net 0]
    if {[llength $next] != 1} {
      error "scan chain $index: [llength $next] successors after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind item between
    incr inversions $between
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        error "scan chain $index ends at $item"
      }
      break
    }
    lappend flops $item
    incr inversions
    set net [[$item findITerm QN] getNet]
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "same"}]
  set region [family [[[lindex $flops 0] getGroup] getName]]
  puts $stream [format "%-6d %-8s %7d %-9s %s ... %s" $index $region [llength $flops] $polarity \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chained [llength $flops]
}
close $stream
puts [exec cat $reports_dir/scan_chains.rpt]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "chains hold $chained flops, the layout has $scan_flops"
}

# Start cells
# Locked for legalization and untouchable for repair, so that only new
# cells are sized, and buffers are the only cells repair adds.
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend start_cells $inst
  }
}
proc legalize_new_cells {} {
  foreach inst $::start_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::start_cells {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# Nets whose pins changed or moved since the last route lose their wires
# and are routed again, the rest keep theirs
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]]
    }
  }
  return $pins
}
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}
proc changed_nets {pins places} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set moved [expr {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [expr {[dict exists $places [$inst getName]] ? [dict get $places [$inst getName]] : ""}]
      if {$before eq "" || [lindex $before 0] ne [$inst getLocation] || [lindex $before 1] ne [[$inst getMaster] getName]} {
        set moved 1
      }
    }
    if {$moved} {
      lappend changed $net
    }
  }
  return $changed
}
proc route_changed {pins places step} {
  global reports_dir
  set changed [changed_nets $pins $places]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$step: [llength $changed] nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports_dir/eco_${step}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
proc extracted_figures {name} {
  global results_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/$name.spef
  read_spef $results_dir/$name.spef
  return [timing_figures]
}

# Edits routed
legalize_new_cells
route_changed $pins_before $cells_before edits
set figures_edits [extracted_figures eco_edits]
puts "after the edits: $figures_edits"

# Threshold swaps
# A cell keeps its place and footprint when it changes from LVT to SLVT, so
# the swap needs no new route. Repair may not size start cells, so the
# cells of paths that still miss the setup margin after it are swapped, a
# round of the worst paths at a time, flops and clock cells aside.
proc swap_to_slvt {margin} {
  set swapped {}
  for {set round 0} {$round < 30} {incr round} {
    set changed 0
    foreach path [sta::find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1] {
      if {[get_property $path slack] >= $margin} {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
          continue
        }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
          set untouchable [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster $twin
          $inst setDoNotTouch $untouchable
          lappend swapped [$inst getName]
          incr changed
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return $swapped
}

# Timing repair on the extracted wires
# Margins as in the timing ECO stage of release 1.0: sign-off's 5 ps of
# hold plus the 2.1 ps that the flow reads better, and 10 ps of setup.
set signoff_hold_margin 5.0
set signoff_setup_margin 10.0
set hold_flow_optimism 2.1
set hold_margin [expr {$signoff_hold_margin + $hold_flow_optimism}]
set setup_margin $signoff_setup_margin
set pins_edits [net_pins]
set cells_edits [cell_places]
global_route -start_incremental
foreach inst $start_cells {
  set_dont_touch [sta::db_inst_to_sta $inst]
}
if {[dict get $figures_edits setup_wns_ss_ps] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
set swapped [swap_to_slvt $setup_margin]
puts "threshold swaps: [llength $swapped] cells from LVT to SLVT, setup at SS [format %.1f [worst_slack -max -corner ss]] ps"
repair_hold $hold_margin
pad_hold_misses $hold_margin
foreach inst $start_cells {
  unset_dont_touch [sta::db_inst_to_sta $inst]
}
group_new_cells
legalize_new_cells
route_changed $pins_edits $cells_edits repair
save_stage 6_eco

set removed_cells 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before] + $removed_cells}]
set touched [llength [changed_nets $pins_before $cells_before]]
puts "ECO: $added cells added, $removed_cells removed, $touched nets differ from the start"

# Router violations and timing on extracted wires
drt::check_drc -output_file $reports_dir/6_eco_drc_check.rpt
set stream [open $reports_dir/6_eco_drc_check.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
set figures [extracted_figures 6_eco]
puts "after the ECO: router violations $violations, $figures"
set stream [open $reports_dir/6_eco.txt w]
puts $stream "cells_added $added"
puts $stream "cells_removed $removed_cells"
puts $stream "nets_changed $touched"
puts $stream "router_violations $violations"
dict for {name value} $figures_start {
  puts $stream "start_$name $value"
}
dict for {name value} $figures {
  puts $stream "$name $value"
}
close $stream
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/6_eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/6_eco_hold.rpt
