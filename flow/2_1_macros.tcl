# Macro columns, halos, channel blockages and the regions

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set site_width 0.054

# Macros by copy, bank and kind
# A bank is the instance that holds two data macros and one check-bit macro,
# two levels above each macro (wrapper, then the macro in it). Banks are
# numbered in the order of their names.
set kinds {fakeram_256x128 data fakeram7_256x32 check fakeregfile_64x64 tag}
set tags {main {} checker {}}
set bank_paths {main {} checker {}}
set bank_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set copy [region_of_name $name]
  if {$copy eq "band"} {
    error "macro $name lies in neither copy"
  }
  set kind [dict get $kinds [$master getName]]
  if {$kind eq "tag"} {
    dict lappend tags $copy $name
    continue
  }
  regexp {^(.*)[./][^./]+[./][^./]+$} $name -> path
  dict lappend bank_macros $path.$kind $name
  if {$path ni [dict get $bank_paths $copy]} {
    dict lappend bank_paths $copy $path
  }
}
foreach copy {main checker} {
  dict set bank_paths $copy [lsort [dict get $bank_paths $copy]]
  if {[llength [dict get $bank_paths $copy]] != 2 || [llength [dict get $tags $copy]] != 2} {
    error "$copy: expected two banks and two tag macros"
  }
  foreach path [dict get $bank_paths $copy] {
    if {[llength [dict get $bank_macros $path.data]] != 2 || [llength [dict get $bank_macros $path.check]] != 1} {
      error "$path: expected two data macros and one check-bit macro"
    }
  }
}

# Groups by hierarchy and connection
# Each copy's bank logic (read registers, ECC, write data) gets a group of
# its own, fenced into the channel that its data macros face.
foreach name {main band checker main_bank0 main_bank1 checker_bank0 checker_bank1} {
  odb::dbGroup_create $block $name
}
proc group_of_name {name} {
  global bank_paths
  set copy [region_of_name $name]
  if {$copy ne "band"} {
    foreach path [dict get $bank_paths $copy] index {0 1} {
      if {[string first $path $name] == 0 && [string index $name [string length $path]] in {. /}} {
        return ${copy}_bank$index
      }
    }
  }
  return $copy
}
# The data macros stand outside their channel but join their bank's group,
# so that the gates that drive them are counted with the bank. Cells that
# synthesis named itself join by connection below: its clock gates
# (clockgate$_N) carry no unit's name, and by name they would all go to the
# band, up to 190 um from the flops they clock.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^_[0-9]+_$|^clockgate\$_[0-9]+$} $name] && ![is_physical_only $inst]} {
    [$block findGroup [group_of_name $name]] addInst $inst
  }
}
assign_regions

proc group_area {name} {
  set area 0.0
  foreach inst [[[ord::get_db_block] findGroup $name] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Bank channel width
# The channel is sized for its bank's cells at 50% density, around the
# check-bit macro and the halos along both data macros. It is never narrower
# than the check-bit macro with its halos and 3 um of wiring room on either
# side, where the data macros' pins come out beside it.
set halo 2.0
set channel_density 0.5
set path [lindex [dict get $bank_paths main] 0]
lassign [master_size [lindex [dict get $bank_macros $path.data] 0]] data_width data_height
lassign [master_size [lindex [dict get $bank_macros $path.check] 0]] check_width check_height
set bank_channel [expr {$check_width + 4 * $halo + 6.0}]
foreach group {main_bank0 main_bank1 checker_bank0 checker_bank1} {
  set blocked [expr {($check_width + 2 * $halo) * ($check_height + $halo) + 2 * $halo * ($data_height + $halo)}]
  set needed [expr {([group_area $group] / $channel_density + $blocked) / $core_height}]
  puts [format "bank %s: %.1f um2 of cells, channel of %.2f um needed" $group [group_area $group] $needed]
  set bank_channel [expr {max($bank_channel, $needed)}]
}
set bank_channel [expr {ceil($bank_channel / $site_width) * $site_width}]

# Column plan of one copy, from its outer edge inward
# Pins are on the macro's west edge in R0. Each bank's two data macros face
# the channel between them, and the check-bit macro stands in it against the
# south edge, facing inward like the tag macros. The inner bank and the tags
# sit nearest the control channel, which faces the lockstep band. Macros
# stand back to back only across two halos.
set plan {}
set channels {}
set offset 0.0
foreach path [lreverse [dict get $bank_paths main]] index {1 0} {
  lassign [lsort [dict get $bank_macros $path.data]] outer_data inner_data
  set check [lindex [dict get $bank_macros $path.check] 0]
  lappend plan [list [string range $outer_data 6 end] $offset 0.0 inward]
  lappend plan [list [string range $check 6 end] [expr {$offset + $data_width + ($bank_channel - $check_width) / 2}] 0.0 inward]
  lappend plan [list [string range $inner_data 6 end] [expr {$offset + $data_width + $bank_channel}] 0.0 outward]
  lappend channels bank$index [expr {$offset + $data_width}] [expr {$offset + $data_width + $bank_channel}]
  set offset [expr {$offset + 2 * $data_width + $bank_channel + 2 * $halo}]
}
set tag_bottom 0.0
foreach tag [lsort [dict get $tags main]] {
  lassign [master_size $tag] tag_width tag_height
  lappend plan [list [string range $tag 6 end] $offset $tag_bottom inward]
  set tag_bottom [expr {$tag_bottom + $tag_height + 2 * $halo}]
}
set macro_span [expr {$offset + $tag_width}]

# Band and copy widths
# The band holds the delay stages, comparator, fault reporter and reset at
# about 60% density, and is never under 14 um, so that the copies stand more
# than 10 um apart.
set band_area [group_area band]
set band_width [expr {max(14.0, $band_area / (0.6 * $core_height))}]
set band_sites [expr {2 * int(ceil($band_width / $site_width / 2))}]
set copy_sites [expr {(int(round($core_width / $site_width)) - $band_sites) / 2}]
set copy_width [expr {$copy_sites * $site_width}]
set band_width [expr {$core_width - 2 * $copy_width}]
set control_width [expr {$copy_width - $macro_span - $halo}]
puts [format "band cells %.1f um2; copies %.2f um wide, band %.2f um, bank channels %.2f um, control channel %.2f um" \
  $band_area $copy_width $band_width $bank_channel $control_width]
if {$control_width < 20.0} {
  error [format "control channel %.2f um is too narrow for the intake, tag compare and queues" $control_width]
}

# Placing the macros
# The checker is the mirror image of the main copy about the core's centre
# line, so a macro facing inward is MY in the main copy and R0 in the checker.
foreach entry $plan {
  lassign $entry path offset bottom facing
  foreach copy {main checker} {
    set name u_$copy$path
    lassign [master_size $name] width
    if {$copy eq "main"} {
      set x [expr {$core_left + $offset}]
      set orient [expr {$facing eq "inward" ? "MY" : "R0"}]
    } else {
      set x [expr {$core_right - $offset - $width}]
      set orient [expr {$facing eq "inward" ? "R0" : "MY"}]
    }
    set y [expr {$core_bottom + $bottom}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  }
}

# Macro pins on the M4 tracks
# The detailed router reaches a macro's M4 pins only along M4 tracks. The
# upper tag register file of each copy stands 32 um above the lower one,
# which leaves its pins 32 nm off the 48 nm pitch, so such a macro moves up
# to the next track.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      break
    }
  }
  set off [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch}]
  if {$off} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $track_pitch - $off}]
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] moved up [expr {$track_pitch - $off}] database units onto the M4 tracks"
  }
}

# Macros legal: inside the core, clear of each other with their halos
set macro_insts [check_macros [expr {2 * $halo}]]

# Soft blockages in channels under 10 um
# Global placement then leaves such gaps (between macros, or between a macro
# and the core edge) to the wires, while repair buffers may still go there.
set narrow [dbu 10.0]
set blockages 0
proc blocks_between {x0 y0 x1 y1} {
  global macro_insts
  foreach inst $macro_insts {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
foreach a $macro_insts {
  set p [$a getBBox]
  set gaps [list \
    [list x [$core xMin] [$p yMin] [$p xMin] [$p yMax]] \
    [list x [$p xMax] [$p yMin] [$core xMax] [$p yMax]] \
    [list y [$p xMin] [$p yMax] [$p xMax] [$core yMax]]]
  foreach b $macro_insts {
    set q [$b getBBox]
    if {$a ne $b && [$q xMin] >= [$p xMax] && [$q yMin] < [$p yMax] && [$q yMax] > [$p yMin]} {
      lappend gaps [list x [$p xMax] [expr {max([$p yMin], [$q yMin])}] [$q xMin] [expr {min([$p yMax], [$q yMax])}]]
    }
    if {$a ne $b && [$q yMin] >= [$p yMax] && [$q xMin] < [$p xMax] && [$q xMax] > [$p xMin]} {
      lappend gaps [list y [expr {max([$p xMin], [$q xMin])}] [$p yMax] [expr {min([$p xMax], [$q xMax])}] [$q yMin]]
    }
  }
  foreach gap $gaps {
    lassign $gap axis x0 y0 x1 y1
    set across [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]
    if {$across <= 0 || $across >= $narrow || [blocks_between $x0 $y0 $x1 $y1]} {
      continue
    }
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
    incr blockages
  }
}
puts "soft blockages: $blockages"

# Regions
# Each copy stays west or east of the lockstep band, and each bank's logic
# in its channel, which the rest of its copy leaves free. The band between
# the copies holds the lockstep logic.
proc add_region {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 x1
    odb::dbBox_create $region [dbu $x0] [[$block getCoreArea] yMin] [dbu $x1] [[$block getCoreArea] yMax]
  }
  $region setRegionType INCLUSIVE
  $region addGroup [$block findGroup $name]
  puts "region $name: [llength [[$block findGroup $name] getInsts]] cells"
}
foreach copy {main checker} {
  set spans {}
  foreach {bank from to} $channels {
    if {$copy eq "main"} {
      set span [list [expr {$core_left + $from}] [expr {$core_left + $to}]]
    } else {
      set span [list [expr {$core_right - $to}] [expr {$core_right - $from}]]
    }
    add_region ${copy}_$bank [list $span]
    lappend spans $span
  }
  set edges [concat [expr {$copy eq "main" ? $core_left : $core_right - $copy_width}] {*}[lsort -real -index 0 $spans] \
    [expr {$copy eq "main" ? $core_left + $copy_width : $core_right}]]
  set boxes {}
  foreach {x0 x1} $edges {
    lappend boxes [list $x0 $x1]
  }
  add_region $copy $boxes
}
add_region band [list [list [expr {$core_left + $copy_width}] [expr {$core_left + $copy_width + $band_width}]]]

save_stage 2_1_macros
