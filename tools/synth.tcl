# gatesyn script: flat synthesis of tegmine_tl1 at the slow corner
# Words: OUT_DIR SDC [NAME=VALUE ..] -- SOURCES ..

set split [lsearch -exact $argv --]
lassign [lrange $argv 0 $split-1] out_dir sdc_file
set overrides [lrange $argv 2 $split-1]
set sources [lrange $argv $split+1 end]
set top tegmine_tl1

set_thread_count 4
file mkdir $out_dir
file delete -force $out_dir/$top.v $out_dir/untimed.txt

# Slow-corner Liberty
# The first file sets the units (ps, fF), so the macros' views (ns, pF) come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
# The port driver of the constraints is an RVT buffer, read for timing only
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out of the netlist
# Narrow xp and x1p cells are barred as the platform bars them for the
# router. Flip-flops are DFFHQN alone, which has an SDFH twin for the scan
# swap after floorplan, and are LVT, as are the clock gates.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# Wires
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Design
set parameters {}
foreach override $overrides {
  lappend parameters -parameter $override
}
read_rtl -top $top -ignore_assertions {*}$parameters $sources

# Registers as written
# The RTL check of sign-off pairs registers by name, so none is joined,
# dropped for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates as written
# Gates whose enable is tied high would otherwise be dissolved.
set gates {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

# Register clock gates
# A register that loads on an enable gets a gate for that enable, with
# eight bits at least behind it, so every gate serves registers of one copy.
# The lockstep delay stages and the comparator load in every cycle. The
# port registers stay on the free clock, where the port budgets count from
# the mean arrival.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -except {
  u_lockstep.*
  u_main.u_response.resp_* u_checker.u_response.resp_*
  u_main.u_miss_tracker.miss_* u_checker.u_miss_tracker.miss_*
  u_main.u_intake.req_ready u_checker.u_intake.req_ready
  u_main.u_intake.event_* u_checker.u_intake.event_*
  u_main.u_fill.fill_ready u_checker.u_fill.fill_ready
  u_safety.fault_*
}

# Paths between registers are built 5% longer than the constraints say, as
# room for the scan multiplexer that the flow swaps in and for placement.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

# Every register input and output port timed, but for those that tie cells hold
proc tied {pin} {
  set own [lindex [split [get_full_name $pin] /] 0]
  foreach cell [get_fanin -to $pin -only_cells] {
    if {[get_full_name $cell] ne $own && ![regexp {^(TIE|BUF|INV|HB)} [get_property $cell ref_name]]} {
      return 0
    }
  }
  return 1
}
set untimed {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if {[get_property $pin slack_max] >= 1e29 && ![tied $pin]} {
    lappend untimed [get_full_name $pin]
  }
}
if {[llength $untimed]} {
  set listing [open $out_dir/untimed.txt w]
  puts $listing [join $untimed \n]
  close $listing
  puts stderr "[llength $untimed] unconstrained endpoints, listed in $out_dir/untimed.txt, such as [lrange $untimed 0 4]"
  exit 1
}

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
file copy -force $sdc_file $out_dir/$top.sdc
