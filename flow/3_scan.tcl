# First placement, scan chains by location and the scan enable tree

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_4_spares

set block [ord::get_db_block]
set db [ord::get_db]

# First placement, for the cells' locations only
global_placement -skip_io -density 0.65

# Chain counts
# Sixteen chains are divided among the three regions by their flop counts,
# so that the chains come out near one length.
set chains 16
set flops {}
foreach region {main band checker} {
  dict set flops $region {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict lappend flops [family [[$inst getGroup] getName]] $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "flop [$inst getName] ($master) has no scan input"
  }
}
set total 0
dict for {region list} $flops {
  incr total [llength $list]
}
set shares {}
set given 0
dict for {region list} $flops {
  set share [expr {max(1, int(double($chains) * [llength $list] / $total))}]
  dict set shares $region $share
  incr given $share
}
while {$given < $chains} {
  set longest ""
  dict for {region list} $flops {
    set length [expr {double([llength $list]) / [dict get $shares $region]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $region
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr given
}

# Stitching by location
# A region's flops are cut into upright strips of equal count, one chain a
# strip, and each strip is walked in rows of 5.4 um, east and west in turn.
# The synchronizer's first stage never ends a chain.
proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "rst_n"}]
}
set row_pitch [dbu 5.4]
set order {}
foreach region {main band checker} {
  set list [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $flops $region]]
  set count [dict get $shares $region]
  set size [llength $list]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $list [expr {$strip * $size / $count}] [expr {($strip + 1) * $size / $count - 1}]]
    set keyed {}
    foreach inst $part {
      set row [expr {[inst_y $inst] / $row_pitch}]
      set x [inst_x $inst]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set chain {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend chain [lindex $item 2]
    }
    if {[first_sync_stage [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    lappend order [list $region $chain]
  }
}

# Chains run from the easternmost strip, nearest the scan pins, westward
set order [lsort -command {apply {{a b} {
  expr {[inst_x [lindex [lindex $b 1] 0]] - [inst_x [lindex [lindex $a 1] 0]]}
}}} $order]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s %-9s %s" chain region length polarity "first flop ... last flop"]
set index 0
foreach item $order {
  lassign $item region chain
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst QN]
  }

  # The scan output was tied low until now
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] <= 1} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous

  # Every SDFH inverts, so an odd chain returns its input inverted
  set polarity [expr {[llength $chain] % 2 ? "inverted" : "same"}]
  puts $report [format "%-6d %-8s %7d %-9s %s ... %s" $index $region [llength $chain] $polarity \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts [exec cat $reports_dir/scan_chains.rpt]

# Scan enable tree
# Each copy and the band get a tree of their own below one root buffer, so
# no buffer of one copy drives the other copy's flops. Sinks are clustered by location,
# at most 24 to a buffer. The buffers are marked dont-touch, since placement
# and repair would otherwise take them out again. The first level drives
# flops close by and is BUFx4f. The inner levels drive 24 buffers each
# across a region, which left 335 ps of slew at the slow corner with BUFx4f,
# so they are BUFx12.
set scan_en [port_net scan_en]
set fanout 24

proc new_buffer {name level x y} {
  set block [ord::get_db_block]
  set cell [expr {$level ? "BUFx12_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$block findGroup [region_at $inst]] addInst $inst
  return $inst
}

proc pin_x {iterm} {
  return [inst_x [$iterm getInst]]
}
proc pin_y {iterm} {
  return [inst_y [$iterm getInst]]
}

# One level of the tree
# The sinks stand in columns, each column is cut into runs of the fan-out,
# and each run gets a buffer at the centre of its sinks.
proc tree_level {sinks region level} {
  global fanout
  set count [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  set xs [lmap iterm $sinks {pin_x $iterm}]
  set ys [lmap iterm $sinks {pin_y $iterm}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, min($count, int(round(sqrt($count * double($width) / $height)))))}]
  set sinks [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $sinks]
  set per_column [expr {($count + $columns - 1) / $columns * $fanout}]
  set inputs {}
  set index 0
  for {set first 0} {$first < [llength $sinks]} {incr first $per_column} {
    set column [lsort -command {apply {{a b} {expr {[pin_y $a] - [pin_y $b]}}}} \
      [lrange $sinks $first [expr {$first + $per_column - 1}]]]
    for {set run 0} {$run < [llength $column]} {incr run $fanout} {
      set part [lrange $column $run [expr {$run + $fanout - 1}]]
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap iterm $part {pin_x $iterm}]]] / [llength $part])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap iterm $part {pin_y $iterm}]]] / [llength $part])}]
      set buffer [new_buffer scan_en_${region}_${level}_$index $level $x $y]
      foreach iterm $part {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      lappend inputs [$buffer findITerm A]
      incr index
    }
  }
  return $inputs
}

set sinks {}
foreach iterm [$scan_en getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    dict lappend sinks [family [[[$iterm getInst] getGroup] getName]] $iterm
  }
}
dict for {region pins} $sinks {
  set level 0
  set count [llength $pins]
  while {[llength $pins] > 1} {
    set pins [tree_level $pins $region $level]
    incr level
  }
  [lindex $pins 0] connect $scan_en
  puts "scan enable: $region tree of $level levels over $count pins"
}

# Scan enable from its pin
# The three roots sit on the port's own net, up to 300 um from the pin on
# the east edge, and the port's driver alone left over 400 ps of slew at the
# far roots, against the library's 320 ps. A repeater stands beside the pin
# and one beside each root, each driving its root and the repeater beyond
# it, so no wire is much over 100 um. Case analysis holds scan_en in both
# modes, which keeps repair off this net.
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set roots {}
foreach iterm [$scan_en getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend roots [list [inst_x [$iterm getInst]] $iterm]
  }
}
set farther {}
set index 0
foreach root [lsort -integer -index 0 $roots] {
  set iterm [lindex $root 1]
  lassign [[$iterm getInst] getLocation] x y
  set repeater [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [concat [list [pin_name $iterm]] $farther] \
    -location [list [microns [expr {$x + [dbu 2.0]}]] [microns $y]] \
    -buffer_name scan_en_repeater_$index -net_name scan_en_repeated_$index]
  set farther [list [get_full_name $repeater]/A]
  incr index
}
set pin_box [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $farther \
  -location [list [microns [expr {[$pin_box xMin] - [dbu 3.0]}]] [microns [$pin_box yMin]]] \
  -buffer_name scan_en_repeater_$index -net_name scan_en_repeated_$index
group_new_cells
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage 3_scan
