# Hand-off constraints of one mode, in plain SDC

# The constraints count the port budgets from the register clock pin that
# the sign-off helper picks on the routed layout. The pick is made here once,
# with both corners loaded as in the flow, and written out by name, so that
# the copy handed over reads no file and runs in any timer.
source [file join [file dirname [info script]] corners.tcl]

set final_dir $::env(FINAL_DIR)
set source_sdc $::env(VIEW_SDC_SOURCE)
read_db $final_dir/6_final.odb
read_spef $final_dir/6_final.spef
set ::clock_tree_built 1
read_checked_sdc $source_sdc

# A variable that the helper set, as plain words with the pin by name
proc plain_words {name} {
  set words {}
  set previous ""
  foreach word [set ::$name] {
    if {$previous eq "-reference_pin"} {
      set pin [get_full_name $word]
      if {[llength [get_pins -quiet $pin]] != 1} {
        error "the reference pin $pin does not name exactly one pin"
      }
      set word "\[get_pins {$pin}\]"
    }
    lappend words $word
    set previous $word
  }
  return [join $words]
}

# Variables in a command, replaced by their text in one pass, so that a
# pin name with a dollar sign in it is left alone
proc substitute {text values} {
  set result ""
  set start 0
  while {[regexp -start $start -indices {(?:\{\*\})?\$(\w+)} $text whole name]} {
    set name [string range $text {*}$name]
    if {![dict exists $values $name]} {
      error "the constraints use \$$name before they set it"
    }
    append result [string range $text $start [expr {[lindex $whole 0] - 1}]] [dict get $values $name]
    set start [expr {[lindex $whole 1] + 1}]
  }
  return $result[string range $text $start end]
}

# Pins that a port's constant reaches through buffers and inverters, as
# {pin value} pairs, with the clock gates' pins apart
proc held_pins {port value} {
  set registers {}
  set gates {}
  set queue [list [list [get_nets -of_objects [get_ports $port]] $value]]
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net value
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set next [expr {[get_property $cell is_inverter] ? !$value : $value}]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [list [get_nets -of_objects $output] $next]
        }
      } elseif {[get_property $cell is_clock_gate]} {
        lappend gates [list [get_full_name $pin] $value]
      } else {
        lappend registers [list [get_full_name $pin] $value]
      }
    }
  }
  return [list $registers $gates]
}

# Case analysis that holds a clock gate open
# A timer that evaluates the gate's Liberty conditions (OpenSTA among them)
# turns off the gate's unconditional clock arc once a conditional one is
# held true, so no rising edge passes a gate whose SE or ENA is held at 1.
# Such a constant is therefore held on the other pins that the port reaches
# (the scan flops' SE), and the gates' pins stay free, which times them as
# open gates.
proc gate_free_case {text} {
  if {![regexp {^set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]$} [string trim $text] -> value port]} {
    return $text
  }
  lassign [held_pins $port $value] registers gates
  set open [lsearch -all -inline -index 1 $gates 1]
  if {![llength $open]} {
    return $text
  }
  set lines [list "# flow/8_sdc.tcl holds $port's constant on the [llength $registers] register pins that $port reaches, and" \
    "# leaves the [llength $gates] clock gates' pins free, so that a timer passes the clock through the open gates."]
  foreach held {0 1} {
    set names [lmap entry [lsearch -all -inline -index 1 $registers $held] {lindex $entry 0}]
    if {[llength $names]} {
      lappend lines "set_case_analysis $held \[get_pins \{\n  [join [lsort $names] "\n  "]\n\}\]"
    }
  }
  return [join $lines \n]
}

# The source's commands, translated
# A proc keeps this loop's names apart from the globals that the
# constraints set.
proc plain_lines {source_sdc} {
  set stream [open $source_sdc]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set values {}
  set output {}
  set references {}
  set command ""
  foreach line $lines {
    append command $line
    if {![info complete $command]} {
      append command \n
      continue
    }
    set text $command
    set command ""
    set trimmed [string trim $text]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      lappend output $text
    } elseif {[regexp {^source\s+(\S+)$} $trimmed -> file]} {
      if {$file ne "/opt/signoff/sdc.tcl"} {
        error "$source_sdc sources $file, which the hand-off copy can't carry"
      }
    } elseif {[regexp {^set\s+(\w+)\s+(.*)$} $trimmed -> name value]} {
      if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $value]} {
        dict set values $name [plain_words $name]
        set words [set ::$name]
        set at [lsearch $words -reference_pin]
        if {$at >= 0} {
          lappend references [list [lindex $words [lsearch $words -clock]+1] [get_full_name [lindex $words $at+1]]]
        }
      } else {
        dict set values $name [substitute $value $values]
      }
    } else {
      lappend output [gate_free_case [substitute $text $values]]
      if {[regexp {^create_clock\s.*-name\s+(\w+)} $trimmed -> clock]} {
        lappend output "set_propagated_clock \[get_clocks $clock\]"
      }
    }
  }
  if {$command ne ""} {
    error "$source_sdc ends inside a command"
  }
  return [list $output [lsort -unique $references]]
}

lassign [plain_lines $source_sdc] output references

# Where the budgets count from, at each corner
set notes {}
foreach reference $references {
  lassign $reference clock pin
  foreach corner {ss ff} {
    with_output_to_variable arrival [list report_arrival -scene $corner -digits 1 $pin]
    if {![regexp {\(\w+ \^\) r ([0-9.]+):([0-9.]+)} $arrival -> early late]} {
      error "no rising arrival at $pin at $corner: $arrival"
    }
    lappend notes [format "# %s at %s: %.1f ps early, %.1f ps late, mean of the registers %.1f ps" \
      $pin $corner $early $late [mean_clock_arrival $clock $corner]]
  }
}
puts [join $notes \n]

# The file, whose first line names its generator
set target $::env(VIEW_SDC)
set stream [open $target.new w]
puts $stream "# Generated by flow/8_sdc.tcl from $source_sdc and $final_dir/6_final.odb, do not edit"
puts $stream [lindex $output 0]
if {[llength $notes]} {
  puts $stream "# Port budgets count from the register clock pin nearest the mean arrival at ss and ff:"
  puts $stream [join $notes \n]
}
puts $stream [join [lrange $output 1 end] \n]
close $stream
file rename -force $target.new $target
puts "plain constraints: $target"
