# Clock tree, SRAM clock branches and timing repair behind the tree

source [file join [file dirname [info script]] corners.tcl]
load_stage 4_place

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [$block findNet clk]
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# SRAM clock sinks off the tree
# A bank macro's clock and a tag file's write clock come through a clock
# gate in the SRAM's wrapper, a tag file's read clock straight from clk.
# Left on the net, the gates' and read clocks' pins would be balanced as
# plain sinks, with no room for the offset that the SRAMs' inputs need.
# They are taken off here and get branches of their own once the register
# tree stands. Each gate is moved beside its macro's clock pin, so the
# gated net is a short stub.
set sram_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq $clock_net} {
      lappend sram_sinks $iterm $iterm
      $iterm disconnect
      continue
    }
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "clock pin [pin_name $iterm] is driven by [[$gate getMaster] getName], not a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend sram_sinks $gate_clock $iterm
    $gate_clock disconnect
    set box [$iterm getBBox]
    $gate setLocation [expr {[$box xMin] - [[$gate getMaster] getWidth] - 500}] [$box yMin]
  }
}
puts "SRAM clock sinks taken off the tree: [expr {[llength $sram_sinks] / 2}]"

# Clock wires
# Estimates take M5's resistance, under half the platform's clock average.
# The trunk is routed on M6 and M7, which are lower still.
set_wire_rc -clock -layer M5

# Register gates beside their flops
# Placement pulls a gate towards the logic of its enable, up to 80 um from
# the flops it clocks, and the tree builder hangs it with the flops' leaves,
# so the whole gated net came after the gate. Each gate moves to the middle
# of its flops, which only lengthens its enable net.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr moved
  }
}
detailed_placement
puts "register gates moved beside their flops: $moved"

# Regions lifted while the tree is built
# Every row lies in a region, so a new cell of no group has no legal site,
# and the builder's buffers would be legalized far from where it put them.
# The regions lose their groups until the new buffers have joined groups by
# where they stand.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set fences {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    lappend fences $region $group
    $region removeGroup $group
  }
}

# Tree
# LVT buffers throughout, the root next to the clk pin over the lockstep
# band. The builder follows clk through the 40 clock gates, builds a tree on
# every gated net and balances it with the free branches. Naming the gated
# nets in -clk_nets made it build them as separate trees hung below the
# leaves, 100 to 150 ps late.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -apply_ndr none -max_skew 40 -max_slew 60

foreach {region group} $fences {
  $region addGroup $group
}

# Clock cells by where they stand
# The builder files its buffers under the group of some sink, which would
# pull the root into a bank channel, and the rules for new cells pass over
# clock nets. A clock cell joins the region it stands in.
proc group_clock_cells {cells} {
  set block [ord::get_db_block]
  foreach inst $cells {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    [$block findGroup [region_at $inst]] addInst $inst
  }
}
set clock_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend clock_cells $inst
  }
}
group_clock_cells $clock_cells

# Gated nets
# The builder hangs a register gate on a leaf, as it would a flop, and puts
# a buffer behind the gate even for eight flops, so the flops came 120 to
# 150 ps after the free ones at SS (an ICGx1 into the buffer, then the
# buffer). A gate of up to 16 flops now drives them itself, as an ICGx3, and
# a larger gate becomes an ICGx4 ahead of its tree.
set small_gate [$db findMaster ICGx3_ASAP7_75t_L]
set large_gate [$db findMaster ICGx4_ASAP7_75t_L]

# An ICGx3 left up to 61 ps of slew at TT on eight flops spread over more
# than 25 um of wire, against sign-off's 60 ps, so such a gate is an ICGx5.
set wide_gate [$db findMaster ICGx5_ASAP7_75t_L]
set wide_span [dbu 25.0]
proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set direct 0
set unbuffered 0
set buffered 0
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
  if {[lsearch -glob $masters fake*] >= 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [lindex $masters 0]]} {
    set buffer [[lindex $loads 0] getInst]
    set buffer_net [[$buffer findITerm Y] getNet]
    set flops [lmap iterm [$buffer_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set plain [lsearch -all -inline -not -glob [lmap iterm $flops {[[$iterm getInst] getMaster] getName}] BUF*]
    if {[llength $flops] <= 16 && [llength $plain] == [llength $flops]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      foreach iterm $flops {
        $iterm connect $gated_net
      }
      $inst swapMaster [expr {[span $gated_net] > $wide_span ? $wide_gate : $small_gate}]
      incr unbuffered
      continue
    }
  }
  if {[lsearch -glob $masters BUF*] >= 0} {
    $inst swapMaster $large_gate
    incr buffered
  } else {
    $inst swapMaster $small_gate
    incr direct
  }
}
puts "gated nets: $unbuffered small ones unbuffered, $direct driving their flops directly, $buffered behind a tree"

# Tree buffers below the clock port, gated branches aside
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      lappend found {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set tree [tree_buffers $clock_net]

# Trunk
# Nets that drive only tree buffers form the trunk, routed on M6 and M7 at
# twice the width and spacing. The clock layer range binds the nets that
# reach no register or macro clock pin, which are these.
set_routing_layers -signal M2-M7 -clock M6-M7
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets [list $clock_net]
foreach inst $tree {
  set net [[$inst findITerm Y] getNet]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $tree [$iterm getInst]] < 0} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock tree: [llength $tree] buffers, [llength $trunk_nets] trunk nets"

# Register clock arrival, late at the slow corner
estimate_parasitics -placement
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set sram_names {}
foreach {sink iterm} $sram_sinks {
  dict set sram_names [string map {\\ ""} [[$iterm getInst] getName]] 1
}
set group_of {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL"} {
    dict set group_of [string map {\\ ""} [$inst getName]] [[$inst getGroup] getName]
  }
}
set register_pins {}
set total 0.0
set group_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_property [get_property $pin instance] full_name]
  if {![dict exists $sram_names $name]} {
    set at [get_property $pin arrival_max_rise]
    lappend register_pins $pin
    set total [expr {$total + $at}]
    dict lappend group_arrivals [dict get $group_of $name] $at
  }
}
set register_mean [expr {$total / [llength $register_pins]}]
puts [format "register clock arrival at SS: mean %.1f ps over %d pins" $register_mean [llength $register_pins]]
set group_means {}
dict for {group arrivals} $group_arrivals {
  dict set group_means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "  %-14s mean %.1f ps over %d pins" $group [dict get $group_means $group] [llength $arrivals]]
}

# SRAM clock branches
# Each SRAM clock sink gets a branch of its own: a short chain of buffers
# from the trunk, ending in a leaf beside the sink, a tag file's read clock
# pin (25 fF) or the clock pin of an SRAM's gate, whose output drives the
# macro's 25 fF. The macro's clock pin, behind its gate where there is one,
# aims at the mean arrival of
# the registers of the SRAM's own group (its copy, or the bank whose channel
# it faces) less the offset of its kind. The read paths of every SRAM end
# in a register with over 600 ps to spare, so the offset is set by the
# inputs alone. Clocking an SRAM early pays part of the 50 ps hold on each
# input and costs its setup as much. The tag register files have over
# 100 ps of setup on their inputs and are clocked 40 ps early. The bank
# macros' address, enable and write data come through the bank arbiter and
# ECC encoder with 20 to 40 ps to spare on the global routes, and their
# launching registers, gated read registers among them, stand 20 to 50 ps
# later than the block's mean, so they are clocked with their bank and
# their inputs get hold buffers instead.
# The branches leave the register tree as it was built: leaves hung on its
# lower levels slowed the registers below them by up to 70 ps on the global
# routes. Each branch starts at the SRAM root below, and one to four stages
# of buffers, evenly spaced towards the pin, with three sizes for the last,
# are tried on the timer. The branch that brings the pin nearest its aim
# stays. A gate's delay comes out of the branch ahead of it.
set sram_offsets {fakeregfile_64x64 40.0 fakeram_256x128 0.0 fakeram7_256x32 0.0}
set stem_cell [$db findMaster BUFx12_ASAP7_75t_L]
set leaf_cells [lmap name {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {$db findMaster $name}]
set gate_lead 60.0
proc sram_target {macro} {
  global group_means sram_offsets
  set mean [dict get $group_means [[$macro getGroup] getName]]
  return [expr {$mean - [dict get $sram_offsets [[$macro getMaster] getName]]}]
}

# SRAM root
# Branches hung on the register trunk loaded its nets, up to seven on one,
# and slowed every register below them: the bank word registers under the
# two bank channels' trunk nets came 40 ps after the block's mean at SS,
# while the region with no branch came earliest. So every SRAM branch starts
# at a root buffer of its own on the clock port's net, beside the register
# tree's root.
set register_root ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $tree [$iterm getInst]] >= 0} {
    set register_root [$iterm getInst]
  }
}
if {$register_root eq ""} {
  error "no tree buffer on the clock port's net"
}
set sram_root [odb::dbInst_create $block $stem_cell clkbuf_sram_root]
lassign [$register_root getLocation] x y
$sram_root setLocation [expr {$x + [[$register_root getMaster] getWidth]}] $y
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $clock_net
set sram_root_net [odb::dbNet_create $block clknet_sram_root]
$sram_root_net setSigType CLOCK
[$sram_root findITerm Y] connect $sram_root_net
assign_ndr -ndr clock_trunk -net [$sram_root_net getName]
set branch_sources [list $sram_root]
estimate_parasitics -placement

# One branch: stages buffers from the source towards the pin, the last of
# them the leaf; returns the buffers, first to last
proc build_branch {name source pin_box stages leaf_cell} {
  global block stem_cell
  lassign [$source getLocation] x0 y0
  set x1 [$pin_box xMin]
  set y1 [$pin_box yMin]
  set input [[$source findITerm Y] getNet]
  set cells {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set cell [expr {$stage == $stages ? $leaf_cell : $stem_cell}]
    set inst [odb::dbInst_create $block $cell ${name}_$stage]
    set share [expr {double($stage) / $stages}]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_net$stage]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
    lappend cells $inst
  }
  return $cells
}
proc remove_branch {cells} {
  set nets [lmap inst $cells {[$inst findITerm Y] getNet}]
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Branch sources early enough for a sink, nearest first
proc early_sources {sink pin} {
  global branch_sources gate_lead
  set box [$sink getBBox]
  set lead [expr {$sink eq $pin ? 45.0 : 45.0 + $gate_lead}]
  set target [sram_target [$pin getInst]]
  set sources {}
  foreach inst $branch_sources {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {[arrival [$inst getName]/Y] < $target - $lead} {
      lappend sources [list $inst $distance]
    }
  }
  if {![llength $sources]} {
    error "no branch source early enough for [pin_name $pin]"
  }
  return [lmap entry [lsort -integer -index 1 $sources] {lindex $entry 0}]
}

# The branch from one of the sources that brings the pin nearest its aim,
# built and hung on the sink
proc hang_branch {name sink pin sources} {
  global leaf_cells
  set box [$sink getBBox]
  set target [sram_target [$pin getInst]]
  set best ""
  foreach source $sources {
    foreach stages {1 2 3 4} {
      foreach cell $leaf_cells {
        set branch [build_branch $name $source $box $stages $cell]
        $sink connect [[[lindex $branch end] findITerm Y] getNet]
        estimate_parasitics -placement
        set miss [expr {abs([arrival [pin_name $pin]] - $target)}]
        $sink disconnect
        remove_branch $branch
        if {$best eq "" || $miss < $best_miss} {
          set best [list $source $stages $cell]
          set best_miss $miss
        }
      }
    }
  }
  lassign $best source stages cell
  set branch [build_branch $name $source $box $stages $cell]
  $sink connect [[[lindex $branch end] findITerm Y] getNet]
  foreach inst $branch {
    $inst setDoNotTouch 1
  }
  return $branch
}

set index 0
set leaves {}
set hung {}
foreach {sink pin} $sram_sinks {
  set branch [hang_branch clkbuf_sram_$index $sink $pin [lindex [early_sources $sink $pin] 0]]
  dict set leaves [lindex $branch end] $pin
  dict set branches [lindex $branch end] $branch
  lappend hung [list $sink $pin clkbuf_sram_$index [lindex $branch end]]
  incr index
}

# Second pass
# Each branch was judged with the branches after it still missing, and all
# of them load the SRAM root's net together. Once all hang, a pin that is
# more than 10 ps off its aim gets its branch again, judged with the others
# in place.
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry sink pin name leaf
  if {abs([arrival [pin_name $pin]] - [sram_target [$pin getInst]]) <= 10.0} {
    continue
  }
  $sink disconnect
  foreach inst [dict get $branches $leaf] {
    $inst setDoNotTouch 0
  }
  remove_branch [dict get $branches $leaf]
  set leaves [dict remove $leaves $leaf]
  set branches [dict remove $branches $leaf]
  set branch [hang_branch ${name}_again $sink $pin [lindex [early_sources $sink $pin] 0]]
  dict set leaves [lindex $branch end] $pin
  dict set branches [lindex $branch end] $branch
  estimate_parasitics -placement
  puts [format "SRAM branch of %s built again: %.1f ps from its aim" [pin_name $pin] \
    [expr {[arrival [pin_name $pin]] - [sram_target [$pin getInst]]}]]
}
group_clock_cells [concat $sram_root {*}[dict values $branches]]
detailed_placement
estimate_parasitics -placement

set stream [open $reports_dir/5_cts_sram_branches.rpt w]
puts $stream [format "register clock mean at SS %.1f ps" $register_mean]
puts $stream [format "%-52s %-20s %7s %-20s %8s %8s %8s %8s" "SRAM clock pin" "branch source" "stages" "leaf" "um" "arrival" "offset" "aim"]
dict for {leaf pin} $leaves {
  set source [[[[[lindex [dict get $branches $leaf] 0] findITerm A] getNet] getFirstOutput] getInst]
  lassign [$source getLocation] x y
  set distance [microns [expr {abs($x - [[$pin getBBox] xMin]) + abs($y - [[$pin getBBox] yMin])}]]
  set at [arrival [pin_name $pin]]
  puts $stream [format "%-52s %-20s %7d %-20s %8.1f %8.1f %8.1f %8.1f" [pin_name $pin] [$source getName] [llength [dict get $branches $leaf]] [[$leaf getMaster] getName] $distance $at \
    [expr {$register_mean - $at}] [expr {$register_mean - [sram_target [$pin getInst]]}]]
}
close $stream
puts [exec cat $reports_dir/5_cts_sram_branches.rpt]

# Constraints again, now that the tree stands
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts "before repair: [timing_figures]"

# Setup, then hold at both corners
# Hold is repaired with 10 ps in hand, which the estimates on placed wires
# can lose by routing.
repair_design
repair_timing -setup
repair_hold 10
group_new_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "after repair: [timing_figures]"

# Reports
report_clock_latency -corner ss
report_clock_latency -corner ff
report_clock_skew -corner ss
report_clock_skew -corner ff
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/5_cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $reports_dir/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_cts_electrical.rpt
report_cell_usage > $reports_dir/5_cts_cells.rpt
set stream [open $reports_dir/5_cts.txt w]
dict for {name value} [timing_figures] {
  puts $stream "$name $value"
}
close $stream

save_stage 5_cts
