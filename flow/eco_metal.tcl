# Metal-only ECO: the edit list applied to the base's final database
#
# Only connections change. No cell is added, removed, moved or resized,
# fill and ties included. The wires of every net whose pins changed are
# removed here and routed alone afterwards, with all other wires held.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# Edit list
set stream [open $::env(ECO_EDIT)]
set lines {}
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line ne ""} {
    lappend lines $line
  }
}
close $stream

proc split_pin {ref} {
  if {![regexp {^(.+)/([A-Za-z0-9_]+)$} $ref -> inst pin]} {
    error "edit list: $ref is not INSTANCE/PIN"
  }
  return [list $inst $pin]
}

set chosen {}
proc find_inst {name} {
  global block chosen
  if {[dict exists $chosen $name]} {
    set inst [dict get $chosen $name]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
  }
  if {$inst eq "NULL"} {
    error "edit list: no instance $name"
  }
  return $inst
}
proc find_iterm {ref} {
  lassign [split_pin $ref] name pin
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit list: $name has no pin $pin"
  }
  return $iterm
}

# Spares chosen by position
# Each alias takes the nearest unused spare of its kind in its copy's
# region, counted from the mean place of the cells that its line names
# after "near", or else of the other cells on its lines.
set aliases {}
foreach line $lines {
  if {[regexp {^spare (main|checker|band) ([A-Z0-9]+) (\S+)(?: near (.+))?$} $line -> copy kind alias near]} {
    dict set aliases $alias [list $copy $kind $near]
  }
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      return 0
    }
    if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_*_lo [$net getName]])} {
      return 0
    }
  }
  return 1
}
set chosen {}
set taken_spares {}
dict for {alias entry} $aliases {
  lassign $entry copy kind near
  set points {}
  foreach name $near {
    lappend points [inst_centre [find_inst $name]]
  }
  foreach line [expr {[llength $near] ? {} : $lines}] {
    if {[regexp {^connect (\S+) to (\S+)$} $line -> load driver] && [string first $alias/ "$load $driver"] >= 0} {
      foreach ref [list $load $driver] {
        set name [lindex [split_pin $ref] 0]
        if {![dict exists $aliases $name]} {
          lappend points [inst_centre [find_inst $name]]
        }
      }
    }
  }
  if {![llength $points]} {
    error "edit list: spare $alias connects to no cell of the base"
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set best ""
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [family [$group getName]] ne $copy || [$inst getName] in $taken_spares} {
      continue
    }
    if {![regexp "^${kind}x" [[$inst getMaster] getName]] || ![unused_spare $inst]} {
      continue
    }
    lassign [inst_centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "edit list: no unused $kind spare left in the $copy copy for $alias"
  }
  lappend taken_spares [$best getName]
  dict set chosen $alias $best
  puts [format "spare %s: %s (%s), %.1f um from its cells" $alias [$best getName] [[$best getMaster] getName] [microns $best_distance]]
}

# Net that an output pin drives, through any buffers that repair put after
# it when it is read from the load's side
proc driven_from {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Checks of the base
foreach line $lines {
  if {[regexp {^check (\S+) from (\S+)$} $line -> load driver]} {
    set found [driven_from [find_iterm $load]]
    if {[string map {\\ {}} $found] ne $driver} {
      error "edit list: $load is driven from $found, not $driver: this base is not the one the edit was made for"
    }
  }
}

# Spares off their ties
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getName] ni $touched} {
    lappend touched [$net getName]
  }
}
dict for {alias inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      set tie [$iterm getNet]
      touch $tie
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
  }
}

# Connections
set moved 0
foreach line $lines {
  if {![regexp {^connect (\S+) to (\S+)$} $line -> load driver]} {
    continue
  }
  set source [find_iterm $driver]
  set net [$source getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_[lindex [split_pin $driver] 0]]
    $source connect $net
  }
  set sink [find_iterm $load]
  touch [$sink getNet]
  touch $net
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
  incr moved
}
foreach line $lines {
  if {![regexp {^(check|connect|spare) } $line]} {
    error "edit list: cannot read '$line'"
  }
}

# Spares left with an open input would float: every input of a used spare
# must now be on a logic net.
dict for {alias inst} $chosen {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      error "edit list: input [[$iterm getMTerm] getName] of $alias ([$inst getName]) is left open"
    }
  }
}

# Wires of the touched nets removed
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}
puts "edit: [dict size $chosen] spares used, $moved pins moved, [llength $touched] nets to route again"

set stream [open $results_dir/eco_nets.txt w]
puts $stream [join [lsort $touched] \n]
close $stream
set stream [open $reports_dir/eco_spares.txt w]
dict for {alias inst} $chosen {
  lassign [inst_centre $inst] x y
  puts $stream [format "%s %s %s %s %.2f %.2f" $alias [$inst getName] [[$inst getMaster] getName] [[$inst getGroup] getName] [microns $x] [microns $y]]
}
close $stream

write_def $results_dir/eco_edit.def
