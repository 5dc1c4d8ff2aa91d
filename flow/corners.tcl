# Slow and fast corners in one session, for the stages behind the clock tree

# The common setup reads the slow Liberty files. Here each of them is read
# for the slow corner and its fast twin for the fast one, so that hold is
# repaired at both. The SRAMs have a single typical view, read at both.
define_corners ss ff
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  read_liberty_corner -corner ss $file
  read_liberty_corner -corner ff [string map {_SS_ _FF_} $file]
}
source [file join [file dirname [info script]] setup.tcl]
rename read_liberty {}
rename read_liberty_corner read_liberty

# Shift paths
# With scan_en held at 0, as the functional constraints hold it, the timer
# still checks setup and hold at every scan input. Held at 1, as the scan
# shift constraints hold it, scan_en makes the clock gates pass no edge in
# the timer, which leaves the flops behind them untimed in that state. Hold
# is repaired and reported in both states, scan_en at 1 first. Setup in
# shift mode has ten times the period and is not repaired here.
proc repair_hold {margin} {
  foreach shift {1 0} {
    set_case_analysis $shift [get_ports scan_en]
    repair_timing -hold -hold_margin $margin
  }
}

# A stage behind the tree: port delays count from the registers' mean
# clock arrival, which the constraints find once the tree is built. The
# clock layer range binds the trunk, the nets that reach no register or
# macro clock pin, which goes on M6 and M7.
proc load_clocked_stage {stage} {
  set ::clock_tree_built 1
  load_stage $stage
  set_routing_layers -signal M2-M7 -clock M6-M7
}

# Worst slack at each corner and total negative slack, in ps, functional
# mode, with the shift paths' hold beside it
proc timing_figures {} {
  set figures {}
  foreach corner {ss ff} {
    dict set figures setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
    dict set figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
  }
  dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
  dict set figures hold_tns_ps [format %.1f [total_negative_slack -min]]
  set_case_analysis 1 [get_ports scan_en]
  foreach corner {ss ff} {
    dict set figures shift_hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $figures
}

# Hold misses that the repair leaves
# On global routes the hold repair has stopped short of a few SRAM write
# data pins, reporting no room in the rows for its cells, while the rows
# beside the pins were nearly empty. Each load pin that still misses the
# margin, at either corner and in either scan_en state, gets one buffer in
# front of it, placed at the pin. Only ends with 100 ps of setup slack or
# more are padded, so no setup path is put at risk.
proc pad_hold_misses {margin} {
  set padded {}
  foreach shift {1 0} {
    set_case_analysis $shift [get_ports scan_en]
    foreach corner {ff ss} {
      foreach path [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1] {
        if {[get_property $path slack] >= $margin} {
          break
        }
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {$name in $padded || [get_property $pin is_port] || [get_property $pin slack_max] < 100.0} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad \
          -location [list [microns [$box xMin]] [microns [$box yMin]]]
        lappend padded $name
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "hold pads: [llength $padded] load pins"
  return [llength $padded]
}
