# Well taps and the power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_2_pins

set block [ord::get_db_block]

# Taps
# Rows stop 2 um short of every macro, which keeps the halo free of cells.
set tap TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 2.0 -halo_width_y 2.0

# Every row piece that is left must carry a tap, the short ones beside
# macros included, or its cells would sit beyond the tap distance.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap_box $taps {
    if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr bare
  }
}
if {$bare} {
  error "$bare rows carry no tap"
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# M1 and M2 rails on every row, M5 and M6 straps, and an M7, M8 and M9 mesh
# whose M8 and M9 straps are the block's supply pins. Vias above M6 get a
# wider cut pitch than the default arrays, which break the V6 to V8 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 bars across the whole macro, and the M5 straps
# that cross them are joined down to M4.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Supplies joined
# M8 and M9 have no resistance in the platform's values, which the grid
# analysis refuses. These values follow the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_3_grid
