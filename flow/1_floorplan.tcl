# Outline, rows, tracks and the scan flop swap

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $top
read_checked_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Scan twin of each plain flop
# Synthesis leaves DFFHQN flops. Each becomes the SDFH of the same drive and
# threshold, which keeps D, CLK and QN and adds SE and SI.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return $master
}

# Area after scan insertion
set cell_area 0.0
set macro_area 0.0
set tallest_macro 0.0
foreach inst [$block getInsts] {
  set master [scan_twin [$inst getMaster]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set tallest_macro [expr {max($tallest_macro, [microns [$master getHeight]])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Fixed at RTL freeze. The frozen netlist has 8,775.8 um2 of cells after the
# scan-flop swap and 13,576.6 um2 of macros, which at 53% need a 42,174 um2
# core. The die, not the core, is 4:1, so with a ring of m the core is
# (4h + 6m) wide and h high. With m = 2.16 um that gives h = 101.1 um, and
# 374 rows and 7,720 sites (416.88 x 100.98 um, 53.1%) make the die 421.2 x
# 105.3 um, exactly 4:1. The ring is a multiple of both the row height and
# the M4 pitch, so macro pins on the core's south edge sit on M4 tracks.
set utilization 0.53
set aspect 4.0
set rows 374
set sites 7720
set margin 2.16
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing

set reached [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows, %d sites), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows $sites [expr {100 * $reached}]]

# North band
# The macros stand on the south edge, so the rows above the tallest one and
# its halo carry the request and response logic.
set halo 2.0
set north_band [expr {$core_height - $tallest_macro - $halo}]
puts [format "north band: %.2f um" $north_band]
if {$north_band < 10.0} {
  error [format "north band %.2f um is under 10 um: the response registers must move into the control channel" $north_band]
}

# Scan flops
# The instance keeps its name, so the register names of synthesis still hold.
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq $master} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops now SDFH"

# Clock gates
# Synthesis ties low the test enable of the register gates that it adds, so
# each goes on scan_en, which opens every gate in shift. An SRAM's gate
# drives the 25 fF of the macro's clock pin, where ICGx1 takes about 130 ps
# at the slow corner, so those gates are ICGx4.
set strong_gate [$db findMaster ICGx4_ASAP7_75t_L]
set test_enabled 0
set sram_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_en} {
    $test_enable disconnect
    $test_enable connect $scan_en
    incr test_enabled
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster $strong_gate
      incr sram_gates
      break
    }
  }
}
puts "clock gates: $test_enabled test enables moved to scan_en, $sram_gates SRAM gates now ICGx4"

# Outline figures for the run record
set stream [open $reports_dir/1_floorplan.txt w]
puts $stream [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ncore_width_um %.3f\ncore_height_um %.3f\nutilization %.4f\nnorth_band_um %.3f\nscan_swapped %d\nsram_gates %d" \
  $cell_area $macro_area $core_width $core_height $reached $north_band $swapped $sram_gates]
close $stream

save_stage 1_floorplan
