# Libraries, layers and the procedures that every stage uses

set_thread_count 4

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
set top tegmine_tl1
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}

# Layers and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Slow corner
# Synthesis maps to LVT and SLVT. The RVT buffers are read only because the
# constraints drive every input with one.
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*]
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Cells that repair may add
# Flops may change size but stay LVT scan flops, like the clock gates.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFF* SDFL* SDFH*_ASAP7_75t_SL DHL* DLL* ICG*
}

proc set_routing {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc load_stage {stage} {
  global results_dir platform_dir
  read_db $results_dir/$stage.odb
  read_checked_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_routing
}

# A constraint that names nothing is an error here. read_sdc only warns, so
# its messages are caught in a log of their own.
proc read_checked_sdc {sdc} {
  global reports_dir
  set log $reports_dir/sdc_read.log
  log_begin $log
  read_sdc $sdc
  log_end
  set stream [open $log]
  set misses [regexp -all -inline -line {^.*WARNING STA-.*$} [read $stream]]
  close $stream
  if {[llength $misses]} {
    puts [join $misses \n]
    error "reading $sdc gave [llength $misses] warnings: its constraints must all match"
  }
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Region of an instance from its hierarchy: main, checker or the lockstep band
proc region_of_name {name} {
  if {[regexp {^u_main[./]} $name]} {
    return main
  }
  if {[regexp {^u_checker[./]} $name]} {
    return checker
  }
  return band
}

proc is_physical_only {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}}]
}

# Region of each synthesized cell
# Flat synthesis names registers and macros by their hierarchy but gives the
# gates between them made-up names. A gate joins the group of the cells it
# feeds, since it computes their next state, and one that feeds only ports
# joins the group of its driver. A gate that feeds several groups joins the
# copy or band that most of them belong to, so a bank's group keeps only the
# gates that serve the bank alone. Cells that neither rule settles join the
# band.
proc assign_regions {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![is_physical_only $inst]} {
      lappend loose $inst
    }
  }
  set count [llength $loose]
  foreach rule {loads driver} {
    while {[llength $loose]} {
      set left {}
      foreach inst $loose {
        set region [neighbour_region $inst $rule]
        if {$region eq ""} {
          lappend left $inst
        } else {
          [$block findGroup $region] addInst $inst
        }
      }
      if {[llength $left] == [llength $loose]} {
        break
      }
      set loose $left
    }
  }
  foreach inst $loose {
    [$block findGroup band] addInst $inst
  }
  puts "assign_regions: [expr {$count - [llength $loose]}] cells joined by connection, [llength $loose] left to the band"
}

# Majority group of the cells on the output nets (loads) or input nets
# (driver), empty while one of them has no group yet or there are none
proc neighbour_region {inst rule} {
  set votes [neighbour_votes $inst $rule]
  if {$votes eq ""} {
    return ""
  }
  set votes [dict remove $votes port]
  if {[dict size $votes] == 1} {
    return [dict keys $votes]
  }
  if {![dict size $votes]} {
    return ""
  }
  set families {}
  dict for {group count} $votes {
    dict incr families [family $group] $count
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $families] 0]
}

proc neighbour_votes {inst rule} {
  set own [expr {$rule eq "loads" ? "OUTPUT" : "INPUT"}]
  set other [expr {$rule eq "loads" ? "INPUT" : "OUTPUT"}]
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne $own || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne $other} {
        continue
      }
      set group [[$pin getInst] getGroup]
      if {$group eq "NULL"} {
        return ""
      }
      dict incr votes [$group getName]
    }
    if {[llength [$net getBTerms]]} {
      dict incr votes port
    }
  }
  return $votes
}

# Region of each cell that the flow adds
# The placer keeps every region's rows to its own cells, and the regions
# cover the core, so every cell needs a group. The copy or band comes first.
# A cell on the wires of a port (through buffers and inverters, which
# compute nothing) takes the copy or band it stands in, so port buffers stay
# beside their pins. Any other cell on a copy's net stays in that copy, by
# its driver, else by loads that all lie in one copy, and the rest join the
# band. Within that copy the cell then joins the group whose region holds
# it, so that a buffer that repair put in a bank channel stays there.
proc group_new_cells {} {
  set block [ord::get_db_block]
  array unset ::source_memo
  array unset ::sink_memo
  set joined {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [is_physical_only $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set sources [trace_groups $inst INPUT OUTPUT ::source_memo]
    set sinks [trace_groups $inst OUTPUT INPUT ::sink_memo]
    set here [region_at $inst]
    set driver ""
    foreach source $sources {
      if {[family $source] in {main checker}} {
        set driver $source
      }
    }
    set sink_families [lsort -unique [lmap sink $sinks {family $sink}]]
    if {"port" in $sources || "port" in $sinks} {
      set copy [family $here]
    } elseif {$driver ne ""} {
      set copy [family $driver]
    } elseif {[llength $sink_families] == 1 && $sink_families in {main checker}} {
      set copy $sink_families
    } else {
      set copy band
    }
    if {[family $here] eq $copy} {
      set group $here
    } elseif {$driver ne "" && [family $driver] eq $copy} {
      set group $driver
    } else {
      set group $copy
    }
    [$block findGroup $group] addInst $inst
    dict incr joined $group
  }
  puts "group_new_cells: $joined"
}

# Groups (or port) that a cell's input side or output side reaches, through
# new cells and through buffers and inverters
proc trace_groups {inst own other memo} {
  upvar #0 $memo seen
  set name [$inst getName]
  if {[info exists seen($name)]} {
    return $seen($name)
  }
  set seen($name) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne $own || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne $other} {
        continue
      }
      set next [$pin getInst]
      set group [$next getGroup]
      if {$group eq "NULL" || [is_repeater $next]} {
        lappend found {*}[trace_groups $next $own $other $memo]
      } else {
        lappend found [$group getName]
      }
    }
  }
  set seen($name) [lsort -unique $found]
  return $seen($name)
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Copy or band that a group belongs to (main, main_bank0 and so on)
proc family {group} {
  return [lindex [split $group _] 0]
}

# Group whose region holds the cell's origin
proc region_at {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$region getName]
      }
    }
  }
  return band
}

# Macros fixed inside the core and clear of each other by at least a gap
proc check_macros {gap} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
      set far [$other getBBox]
      set apart [expr {max([$far xMin] - [$box xMax], [$box xMin] - [$far xMax], [$far yMin] - [$box yMax], [$box yMin] - [$far yMax])}]
      if {$other ne $inst && $apart < [dbu $gap]} {
        error "macros [$inst getName] and [$other getName] stand [microns $apart] um apart, under $gap um"
      }
    }
  }
  return $macros
}
