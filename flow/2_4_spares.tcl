# Spare cells for metal-only changes

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_grid

set block [ord::get_db_block]
set db [ord::get_db]

# Cluster contents
# Every input of a cluster sits on the cluster's TIELO, and the outputs stay
# open. The TIEHI is there for a pin that a later change must hold high.
set vt _ASAP7_75t_L
set cluster_cells {
  inv0 INVx1 inv1 INVx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 buf0 BUFx2 buf1 BUFx4f tiehi TIEHIx1 tielo TIELOx1
}
set cluster_width 0
dict for {kind cell} $cluster_cells {
  incr cluster_width [[$db findMaster $cell$vt] getWidth]
}

# Rows and what already stands on them
# Rows stop short of the macros, so a free stretch of row is legal ground.
# Taps and endcaps are the only cells placed so far.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
array set taken {}
proc take {y x0 x1} {
  global taken
  lappend taken($y) [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  take [$box yMin] [$box xMin] [$box xMax]
}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  lappend soft_blockages [$blockage getBBox]
}

# Region boxes, by group
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc region_box_at {x y} {
  global region_boxes
  dict for {name boxes} $region_boxes {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return [list $name $box]
      }
    }
  }
  return {}
}

# Nearest free stretch of a row to a point, inside one region box and, for
# clusters, clear of the soft blockages in narrow channels
proc free_spot {x y width {reach 8000} {in_channels 0}} {
  global rows taken site_width soft_blockages
  set best {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient row_top
    set dy [expr {abs(($row_y + $row_top) / 2 - $y)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set gaps [list [list $row_x0 $row_x1]]
    if {[info exists taken($row_y)]} {
      set gaps {}
      set start $row_x0
      foreach piece [lsort -integer -index 0 $taken($row_y)] {
        lassign $piece x0 x1
        if {$x1 <= $row_x0 || $x0 >= $row_x1} {
          continue
        }
        if {$x0 > $start} {
          lappend gaps [list $start $x0]
        }
        set start [expr {max($start, $x1)}]
      }
      if {$start < $row_x1} {
        lappend gaps [list $start $row_x1]
      }
    }
    set place [region_box_at $x $y]
    if {$place eq ""} {
      return {}
    }
    lassign [lindex $place 1] box_x0 box_y0 box_x1 box_y1
    foreach gap $gaps {
      lassign $gap gap_x0 gap_x1
      set low [expr {max($gap_x0, $box_x0)}]
      set high [expr {min($gap_x1, $box_x1)}]
      set left [expr {$x - $width / 2}]
      set left [expr {max($low, min($left, $high - $width))}]
      set left [expr {$row_x0 + (($left - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      if {$left + $width > $high || $left < $low} {
        continue
      }
      set blocked 0
      foreach box [expr {$in_channels ? {} : $soft_blockages}] {
        if {[$box xMin] < $left + $width && [$box xMax] > $left && [$box yMin] < $row_top && [$box yMax] > $row_y} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set distance [expr {hypot($left + $width / 2 - $x, $dy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $left $row_y $orient]
      }
    }
  }
  return $best
}

proc group_of_box {x y} {
  return [lindex [region_box_at $x $y] 0]
}

# Grid
# Cluster sites 20 um apart across each copy and the band, 2 um east and
# north of centred in each. A site on a macro moves to the nearest free row
# in its region, and is dropped where another cluster already stands within
# half a pitch, as over the tag and bank macros. Timing-driven placement
# here swings by 100 ps and more with small changes of the fixed cells: the
# centred grid left the checker's bank 1 write data 137 ps short, this one
# met timing.
set pitch [dbu 20.0]
set shift [dbu 2.0]
set core [$block getCoreArea]
set families {main {} checker {} band {}}
dict for {name boxes} $region_boxes {
  foreach box $boxes {
    dict lappend families [family $name] $box
  }
}
proc grid_points {from to pitch shift} {
  set span [expr {$to - $from}]
  set count [expr {max(1, round(double($span) / $pitch))}]
  set first [expr {$from + ($span - ($count - 1) * $pitch) / 2 + $shift}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {$first + $i * $pitch}]
  }
  return $points
}
set sites {}
dict for {copy boxes} $families {
  set x0 [lindex [lsort -integer -index 0 $boxes] 0 0]
  set x1 [lindex [lsort -integer -index 2 $boxes] end 2]
  foreach x [grid_points $x0 $x1 $pitch $shift] {
    foreach y [grid_points [$core yMin] [$core yMax] $pitch $shift] {
      lappend sites [list $x $y]
    }
  }
}

set clusters {}
proc cluster_near {x y distance} {
  global clusters
  foreach cluster $clusters {
    lassign $cluster name cx cy
    if {hypot($cx - $x, $cy - $y) < $distance} {
      return 1
    }
  }
  return 0
}
array set cluster_count {}
proc add_cluster {x y} {
  global cluster_width cluster_cells vt db block clusters cluster_count site_width
  set spot [free_spot $x $y $cluster_width]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot distance left row_y orient
  set centre_x [expr {$left + $cluster_width / 2}]
  set group [group_of_box $centre_x $row_y]
  if {[cluster_near $centre_x $row_y [dbu 10.0]]} {
    return 0
  }
  if {![info exists cluster_count($group)]} {
    set cluster_count($group) 0
  }
  set name [format "spare_%s_c%02d" $group $cluster_count($group)]
  incr cluster_count($group)
  set tie [odb::dbNet_create $block ${name}_lo]
  set x $left
  set inputs {}
  dict for {kind cell} $cluster_cells {
    set master [$db findMaster $cell$vt]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    [$block findGroup $group] addInst $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {$kind eq "tielo" || [$iterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      }
    }
    $inst setDoNotTouch 1
    set x [expr {$x + [$master getWidth]}]
  }
  $tie setDoNotTouch 1
  take $row_y $left $x
  lappend clusters [list $name $centre_x $row_y $group]
  return 1
}

foreach site $sites {
  lassign $site x y
  if {[cluster_near $x $y [expr {$pitch / 2}]]} {
    continue
  }
  add_cluster $x $y
}

# Coverage
# Every stretch of row in a region must have a cluster within 15 um, so
# that any register will; a cluster is added at the first stretch that has
# none until all do.
proc in_blockage {x y} {
  global soft_blockages
  foreach box $soft_blockages {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set reach [dbu 15.0]
set probe [dbu 2.0]
set added 0
foreach row $rows {
  lassign $row row_y row_x0 row_x1
  for {set x [expr {$row_x0 + $probe / 2}]} {$x < $row_x1} {incr x $probe} {
    if {[region_box_at $x $row_y] eq "" || [cluster_near $x $row_y $reach] || [in_blockage $x $row_y]} {
      continue
    }
    if {[add_cluster $x $row_y]} {
      incr added
    }
  }
}
puts "spare clusters: [llength $clusters], $added of them added for coverage"

# Pin strips beside the check-bit macros
# Their inputs needed hold buffers in the base, so spare buffers stand in
# the strip along each one's pin edge, at four heights. The strip is a
# narrow channel under a soft blockage, which admits buffers.
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set west [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])}]
  set x [expr {$west ? [$box xMin] - [dbu 4.0] : [$box xMax] + [dbu 4.0]}]
  set group [group_of_box [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  foreach fraction {0.2 0.4 0.6 0.8} cell {BUFx2 BUFx4f BUFx2 BUFx4f} {
    set y [expr {round([$box yMin] + $fraction * ([$box yMax] - [$box yMin]))}]
    set master [$db findMaster $cell$vt]
    set spot [free_spot $x $y [$master getWidth] [dbu 3.0] 1]
    if {$spot eq ""} {
      error "no room for a spare buffer beside [$inst getName]"
    }
    lassign $spot distance left row_y orient
    set nearest ""
    foreach cluster $clusters {
      lassign $cluster name cx cy cluster_group
      set far [expr {hypot($cx - $left, $cy - $row_y)}]
      if {$cluster_group eq $group && ($nearest eq "" || $far < $nearest_far)} {
        set nearest $name
        set nearest_far $far
      }
    }
    if {$nearest eq ""} {
      error "no cluster in $group for the spare buffers beside [$inst getName]"
    }
    set index [expr {[info exists strip_count($group)] ? $strip_count($group) : 0}]
    set strip_count($group) [expr {$index + 1}]
    set spare [odb::dbInst_create $block $master spare_${group}_strip${index}_buf]
    $spare setOrient $orient
    $spare setLocation $left $row_y
    $spare setPlacementStatus FIRM
    [$block findGroup $group] addInst $spare
    set tie [$block findNet ${nearest}_lo]
    $tie setDoNotTouch 0
    [$spare findITerm A] connect $tie
    $tie setDoNotTouch 1
    $spare setDoNotTouch 1
    take $row_y $left [expr {$left + [$master getWidth]}]
    incr strips
  }
}
puts "spare buffers in the pin strips: $strips"

# Supplies of the new cells
global_connect

# Spares by region and type
set stream [open $reports_dir/2_4_spares.txt w]
array set by_type {}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  regsub {x[0-9p]+f?_ASAP7_75t_L$} [$master getName] {} type
  incr by_type([[$inst getGroup] getName],$type)
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach key [lsort [array names by_type]] {
  puts $stream "$key $by_type($key)"
}
puts $stream "clusters [llength $clusters]"
puts $stream "strip_buffers $strips"
puts $stream [format "area_um2 %.2f" $spare_area]
close $stream
puts [format "spares: %d clusters, %d strip buffers, %.2f um2" [llength $clusters] $strips $spare_area]

save_stage 2_4_spares
