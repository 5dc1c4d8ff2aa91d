# Plain timer session on the hand-off views, started by scripts/check_views.py

# Nothing is read but the views' netlist and parasitics, the kit's and the
# SRAMs' Liberty of one corner, and one SDC.
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set task $::env(VIEW_TASK)
set report_file $::env(VIEW_REPORT)
if {$corner ni {ss ff} || $task ni {constraints arcs}} {
  error "VIEW_CORNER is $corner and VIEW_TASK $task, not ss or ff and constraints or arcs"
}

# Libraries of the corner
set lib_dir $platform_dir/lib/NLDM
set kit_corner [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_2*]
foreach master {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$master.lib
}

read_verilog $::env(VIEW_NETLIST)
link_design tegmine_tl1
read_spef $::env(VIEW_SPEF)

set report [open $report_file.new w]
puts $report "# $task, $corner, $::env(VIEW_SDC)"

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc finish {report report_file code} {
  close $report
  file rename -force $report_file.new $report_file
  exit $code
}

# Constraints as handed over
# A warning while the SDC is read (a name that matches nothing, say) fails
# as an error does, and so does anything that check_setup reports.
if {$task eq "constraints"} {
  set checks ""
  set log [file rootname $report_file].read.log
  log_begin $log
  set failed [catch {read_sdc $::env(VIEW_SDC)} message]
  log_end
  set stream [open $log]
  set read_messages [regexp -all -inline -line {^.*(Warning|Error).*$} [read $stream]]
  close $stream
  if {$failed} {
    lappend read_messages "Error: $message"
  }
  foreach line $read_messages {
    puts $report "read_sdc: $line"
  }
  set clean 0
  if {!$failed} {
    set clean [sta::with_output_to_variable checks {check_setup -verbose}]
    foreach line [split [string trim $checks] \n] {
      puts $report "check_setup: $line"
    }
    foreach side {max min} {
      puts $report "worst_slack_$side [ps [sta::worst_slack_cmd $side]]"
    }
  }
  if {[llength $read_messages] || !$clean || [string trim $checks] ne ""} {
    puts $report "constraints: FAIL"
    finish $report $report_file 1
  }
  puts $report "constraints: PASS"
  finish $report $report_file 0
}

# Figures for the model arcs
# The SDC's clock, case analysis and derates apply, but not its port delays
# and drivers. Each listed port gets a zero delay from the clock edge at the
# clock port, with the model's slew and load, which is the path that the
# model's arc stands for.
set stream [open $::env(VIEW_SDC)]
set lines [split [read $stream] \n]
close $stream
set kept {}
set command ""
foreach line $lines {
  append command $line
  if {![info complete $command]} {
    append command \n
    continue
  }
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $command]} {
    lappend kept $command
  }
  set command ""
}
set model_sdc [file rootname $report_file].sdc
set stream [open $model_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $model_sdc

set stream [open $::env(VIEW_ARCS)]
set requests [split [string trim [read $stream]] \n]
close $stream
set clock [all_clocks]
if {[llength $clock] != 1} {
  error "the model arcs need one clock, and $::env(VIEW_SDC) creates [llength $clock]"
}
foreach request $requests {
  lassign $request kind port value
  switch $kind {
    clock {
      set_input_transition $value [get_ports $port]
    }
    output {
      set_load $value [get_ports $port]
      set_output_delay 0 -clock $clock [get_ports $port]
    }
    input {
      set_input_transition $value [get_ports $port]
      set_input_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# Clock-to-output is the arrival at the port. A setup or hold figure leaves
# out the clock uncertainty, which a model does not carry: setup is the data
# arrival less the clock arrival plus the library setup time, and hold the
# clock arrival plus the library hold time less the data arrival.
foreach request $requests {
  lassign $request kind port
  foreach edge {rise fall} {
    if {$kind eq "output"} {
      foreach {side delay} {max late min early} {
        set path [lindex [find_timing_paths -path_delay $side -${edge}_to [get_ports $port]] 0]
        puts $report "output $port $delay $edge [expr {$path eq "" ? "none" : [ps [$path data_arrival_time]]}]"
      }
    } elseif {$kind eq "input"} {
      foreach {side check} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $side -${edge}_from [get_ports $port]] 0]
        if {$path eq ""} {
          puts $report "$check $port $edge none"
          continue
        }
        set arrival [$path data_arrival_time]
        set latency [$path target_clk_delay]
        set margin [$path margin]
        set figure [expr {$check eq "setup" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
        puts $report "$check $port $edge [ps $figure] [get_full_name [$path pin]]"
      }
    }
  }
}
finish $report $report_file 0
