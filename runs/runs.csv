run,record,netlist,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_edges,drc,cell_area_um2,note
synth_sweep_22,runs/01_first_synthesis.rst,MISS_ENTRIES=22,synthesis,9,,,,,7573.6,52752 cells with the 16 macros; slack is the estimate of synthesis; 21 gives 50916
place_bank_fences_30um,runs/02_first_placement.rst,MISS_ENTRIES=19,placement,-286,,,,,,write gates grouped with the copy; channels too wide
place_first,runs/02_first_placement.rst,MISS_ENTRIES=19,placement,0,0,,,,8278.5,worst endpoint +52 ps; utilization 54.3%
cts_gated_nets_listed,runs/03_clock_tree.rst,MISS_ENTRIES=16,clock tree (trial),,,,,,,gated flops 260 to 518 ps; skew 258 ps; root legalized 165 um from the pin
cts_traced_regions_lifted,runs/03_clock_tree.rst,MISS_ENTRIES=16,clock tree (trial),,,,,,,flops 208 to 259 ps; skew 51 ps with derates
route_leaves_on_tree,runs/04_route.rst,MISS_ENTRIES=16,global route,-24.4,-60.2,8.2,17,,,late bank register below three SRAM leaves; not routed in detail
route_macro_pins_off_track,runs/04_route.rst,MISS_ENTRIES=16,global route,-26.7,-206.1,8.9,9,,,416 register file pins with no access point; detailed route stopped
route_macros_on_tracks,runs/04_route.rst,MISS_ENTRIES=16,final and GDS,37.5,0.0,1.8,8,0,8956.3,flow extraction; router violations 0
signoff_full,runs/05_signoff.rst,MISS_ENTRIES=22,whole sign-off,18.1,0.0,2.4,2,0,9413.5,SIGNOFF FAIL: electrical (scan_en slew) gatesim mutants record
signoff_scan_repeaters,runs/05_signoff.rst,MISS_ENTRIES=22,"sign-off timing,layout,logic,decks",19.6,0.0,4.8,2,0,9445.1,FAIL: electrical (12 scan_en pins at 334.6 ps)
signoff_scan_tree_upsized,runs/05_signoff.rst,MISS_ENTRIES=22,"sign-off timing,layout,logic,decks",40.8,0.0,8.2,5,0,9595.9,SIGNOFF PARTIAL: 21 checks pass; bench gatesim mutants record not run
signoff_whole_record,runs/06_freeze_and_release.rst,MISS_ENTRIES=22,whole sign-off,40.8,0.0,8.2,5,0,9595.9,SIGNOFF FAIL: record only (a stale pending row); 28 checks pass
rebuilt_before_eco,runs/06_freeze_and_release.rst,MISS_ENTRIES=22,detailed route,23.0,0.0,-0.0,5,0,9495.5,tag files on track at floorplan; scan_en tree in the scan stage; flow extraction
rebuilt_eco,runs/06_freeze_and_release.rst,MISS_ENTRIES=22,final and GDS,22.0,0.0,4.1,5,0,9504.4,ECO stage: 19 hold buffers; sign-off setup +31.7 hold +2.0 ps; insertion 279.1 ps
clean_build_387f25a,runs/06_freeze_and_release.rst,MISS_ENTRIES=22,whole sign-off,31.7,0.0,2.0,5,0,9504.4,make signoff from a clean clone; SIGNOFF FAIL: record only (stale pending row); own checks pass
clean_build_77d5d09,runs/06_freeze_and_release.rst,MISS_ENTRIES=22,whole sign-off,31.7,0.0,2.0,5,0,9504.4,make signoff from a clean clone; SIGNOFF PASS (29 checks) and every own check passes
die41_frozen_rtl,runs/07_release_1_0.rst,MISS_ENTRIES=22,final and GDS,12.5,0.0,7.4,8,0,9629.7,frozen RTL on the 4:1 die; ECO not needed; sign-off setup +17.2 hold +7.6 ps (timing and layout groups)
event_queue_route_stop,runs/07_release_1_0.rst,MISS_ENTRIES=22 event queue L6,global route,24.9,0.0,-6.4,11,,,route stage stopped: hold repair left three SRAM write data pins short
release_1_0_c0ae4c0,runs/07_release_1_0.rst,MISS_ENTRIES=22 event queue L6,whole sign-off,49.5,0.0,7.1,4,0,9590.5,make signoff from a clean clone; SIGNOFF PASS (28 checks) and every own check; sign-off setup +51.6 hold +5.3 ps
eco_cone_copies,runs/08_release_1_1.rst,forced scrub bf96987,ECO routed,-453.1,-606742.9,7.2,,0,,cone copies only: 3351 cells added and 3038 removed; copied synthesis logic on the queue's free count
eco_substitutions,runs/08_release_1_1.rst,forced scrub bf96987,ECO routed,-112.6,-3834.3,7.0,,0,,substitution points: 260 cells added and 41 removed; interval zero test ahead of the tag select
eco_interval_flag,runs/08_release_1_1.rst,forced scrub 259a4a4,ECO routed,-201.3,-24577.3,7.1,,0,,fill beat through the read issue into the force count; credit substitution blocked
eco_one_block,runs/08_release_1_1.rst,forced scrub 259a4a4,ECO routed,-102.4,-4246.9,7.1,,0,,credit substitution kept; force count and intake injection paths; 114 threshold swaps in a trial gave -56.6
eco_count_from_state,runs/08_release_1_1.rst,forced scrub 66ed66a,ECO routed,20.5,0.0,7.2,,0,9627.9,8 threshold swaps; sign-off equivalence failed on 8 checker endpoints
eco_whole_register_patterns,runs/08_release_1_1.rst,forced scrub 66ed66a,ECO routed,28.3,0.0,7.2,,0,,6 threshold swaps; sign-off equivalence failed on 8 main copy endpoints (_028424_)
eco_blocked_028424,runs/08_release_1_1.rst,forced scrub 66ed66a,ECO final,23.7,0.0,7.1,,0,,14 threshold swaps; 397 cells added and 80 removed; sign-off equivalence and frozen pass
release_1_1_b785435,runs/08_release_1_1.rst,forced scrub 66ed66a,whole sign-off,23.7,0.0,7.1,,0,9627.4,release build of b785435; SIGNOFF PASS tegmine_tl1_scrub_eco (30 checks) and tegmine_tl1 (29) with --release; own checks pass on both layouts; sign-off setup +28.2 hold +5.6 ps
power_1_1_48193c5,runs/09_power_recovery.rst,release 1.1 48193c5,power check,,,,,,,121.99 mW: macros 88.57 sequential 16.65 combinational 11.42 clock 5.35; 8041 of 12741 flops quiet
gates_trial_1,runs/09_power_recovery.rst,power 56edcf1,sign-off timing and power,22.3,0.0,6.3,5,,,91.90 mW (cells 29.27); SRAM and 613 register gates; clock slew 115 ps at TT; skew 117.8 insertion 385.0 at SS
gates_trial_2,runs/09_power_recovery.rst,power 86bff8d,clock tree,-324.9,-77299.1,-304.8,,,,661 of 687 gates one level up: dropped
gates_trial_3,runs/09_power_recovery.rst,power 1128fc6,routed,1.8,0.0,3.0,12,,,gates beside their flops; skew 122.0 insertion 398.7 slew 117.5
gates_trial_4,runs/09_power_recovery.rst,power 86bff8d,routed,15.9,0.0,4.6,15,,,small gates drive their flops as ICGx3; skew 86.7 insertion 351.9 slew 61.1 (flow figures at global route)
gates_trial_4_power,runs/09_power_recovery.rst,power 0a5eaf4,power check,,,,,,,90.79 mW (cells 28.11 mW): both power goals met
gates_trial_6,runs/09_power_recovery.rst,power 0a5eaf4,global route,4.2,,-79.7,7,,,19 late gates one level up; route stage refused it on hold
gates_trial_7,runs/09_power_recovery.rst,power 86bff8d,routed,10.9,0.0,4.7,6,,,small gates over 25 um of wire as ICGx5; skew 82.3 insertion 343.2 slew 59.4 (flow figures at global route)
gates_trial_8,runs/09_power_recovery.rst,power 86bff8d,routed,4.9,0.0,5.2,5,,,a buffer ahead of 58 early gates; skew 84.3 insertion 345.3 slew 58.2; not kept
gates_trial_9,runs/09_power_recovery.rst,power 86bff8d,routed,12.1,0.0,8.3,6,,,pins from release 1.1's pin order file; LEF and pin order equal to 1.1's; skew 85.6 insertion 328.2 slew 61.2 (flow figures at global route)
gates_trial_10,runs/09_power_recovery.rst,power 86bff8d,routed,,,,,,,small gates over 12 um as ICGx5; skew 90.3 insertion 327.8 slew 58.9; not kept
signoff_e6ccbc3,runs/09_power_recovery.rst,power 86bff8d,whole sign-off,28.7,0.0,2.5,,0,9511.0,clean clone of e6ccbc3; SIGNOFF FAIL 26 passed; failed clocks (slew 61.97 ps) goals (cell power 28.387 mW) record; 91.053 mW
gates_trial_11,runs/09_power_recovery.rst,power 86bff8d,routed,39.6,0.0,9.4,3,0,9306.4,clock gates in their registers' region (commit e269134) and ECO hold aim 9.6 ps (f259a6d); own clock check skew 71.4 insertion 313.7 at SS; flow figures after the ECO; overflow at global route
record_f259a6d,runs/09_power_recovery.rst,power 86bff8d,record run,43.7,0.0,7.5,,,9306.4,make record on the eleventh layout; 90.31 mW; clock slew 43.5 ps at TT; the goals check was left out so cell_power_mw was not recorded
release_daa9587,runs/09_power_recovery.rst,power 86bff8d,whole sign-off,43.7,0.0,7.5,,0,9306.4,make release in a clean clone of daa9587; SIGNOFF FAIL 28 passed; failed record (cell_power_mw not recorded); every own check passed; 90.31 mW cells 27.602 mW
release_4c42d33,runs/09_power_recovery.rst,power 86bff8d,whole sign-off,43.7,0.0,7.5,,0,9306.4,make release in a clean clone of 4c42d33; SIGNOFF PASS 29 passed; every own check passed; figures equal to the first release run's; 90.31 mW cells 27.602 mW
drc_seed1_4c42d33,runs/09_power_recovery.rst,power 86bff8d,drc seed 1,,,,,0,,signoff --only drc --seed 1 on the release GDS of 4c42d33; passed in 1771 s; 159 of 473 windows with the release run's sample
drc_seed2_4c42d33,runs/09_power_recovery.rst,power 86bff8d,drc seed 2,,,,,0,,signoff --only drc --seed 2 on the release GDS of 4c42d33; passed in 1500 s; 199 of 473 windows with the release run and seed 1
drc_seed3_4c42d33,runs/09_power_recovery.rst,power 86bff8d,drc seed 3,,,,,0,,signoff --only drc --seed 3 on the release GDS of 4c42d33; passed in 1576 s; 226 of 473 windows with the runs before it
drc_seed4_4c42d33,runs/09_power_recovery.rst,power 86bff8d,drc seed 4,,,,,0,,signoff --only drc --seed 4 on the release GDS of 4c42d33; passed in 1676 s; 240 of 473 windows with the release run and seeds 1 to 3
drc_seed5_4c42d33,runs/09_power_recovery.rst,power 86bff8d,drc seed 5,,,,,0,,signoff --only drc --seed 5 on the release GDS of 4c42d33; passed in 1694 s; 250 of 473 windows with the release run and seeds 1 to 4
drc_seed6_4c42d33,runs/09_power_recovery.rst,power 86bff8d,drc seed 6,,,,,0,,signoff --only drc --seed 6 on the release GDS of 4c42d33; passed in 1774 s; 263 of 473 windows with the release run and seeds 1 to 5
drc_seed7_4c42d33,runs/09_power_recovery.rst,power 86bff8d,drc seed 7,,,,,0,,signoff --only drc --seed 7 on the release GDS of 4c42d33; passed in 1908 s; 276 of 473 windows with the release run and seeds 1 to 6
drc_seed8_4c42d33,runs/09_power_recovery.rst,power 86bff8d,drc seed 8,,,,,0,,signoff --only drc --seed 8 on the release GDS of 4c42d33; passed in 1717 s; 287 of 473 windows with the release run and seeds 1 to 7
spares_grid_centred,runs/10_release_1_3.rst,release 1.2 RTL,global route,-75.3,-3418.2,8.5,3,,,spares on a centred 20 um grid (887 cells); placement -137.2 ps in the checker's bank 1 write data; not routed in detail
spares_grid_west,runs/10_release_1_3.rst,release 1.2 RTL,global route,-195.6,,8.6,3,,,grid from each region's west edge (71 clusters); placement -266.3 ps; not routed in detail
spares_grid_shifted,runs/10_release_1_3.rst,release 1.2 RTL,final,35.3,0,9.6,9,0,9471.9,grid 2 um east and north of centred (76 clusters and 16 strip buffers); placement +63.3 ps; SRAM insertion 307.3 ps at SS over release 1.2's 301.9
cts_second_pass_three_sources,runs/10_release_1_3.rst,release 1.2 RTL,final,,,,6,0,9565.0,SRAM branches off aim built again from the best of three trunk buffers; flop insertion 335.0 ps and SRAM 317.7 ps at SS
cts_second_pass,runs/10_release_1_3.rst,release 1.2 RTL,final,38.9,0,9.7,3,0,9496.2,SRAM branches off aim built again from their own trunk buffer; insertion 313.0 ps to flops and 279.6 ps to SRAMs at SS
scan_enable_resorted,runs/10_release_1_3.rst,release 1.2 RTL,final,30.0,0,4.9,5,0,9614.1,scan enable leaves given new runs of flops after global placement; clock check failed (skew 91.5 ps; insertion 353.5 ps)
eco_qualifier_behind_forced,runs/10_release_1_3.rst,release 1.3 ECO,eco final,13.7,0,8.7,,0,,on the base of spares_grid_shifted: inverter and NAND2 behind the forced term; flow extraction of the DEF
eco_spares_by_mean,runs/10_release_1_3.rst,release 1.3 ECO,eco final,-34.2,-654.8,8.7,,0,,on the base of spares_grid_shifted: idle_seen into the terms beside the forced one; spares placed by the mean of all their cells
eco_spares_by_path,runs/10_release_1_3.rst,release 1.3 ECO,eco final,33.5,0,8.9,,0,9496.4,kept: spares placed by the cells on the paths with least slack (+29.6 ps on the base of spares_grid_shifted); on the final base: 8 spares; 26 pins moved; 29 nets on M1 to M4; flow extraction of the DEF
base_record_d90d451,runs/10_release_1_3.rst,release 1.2 RTL,signoff,58.3,0,9.0,,0,9496.4,full sign-off with --record: SIGNOFF PASS tegmine_tl1 (28 passed); 90.16 mW; DRC on the command's 95 windows
eco_record_d90d451,runs/10_release_1_3.rst,release 1.3 ECO,signoff,58.3,0,9.0,,0,9496.4,full sign-off with --record: SIGNOFF OPEN tegmine_tl1_metal_eco (27 passed; equiv pending); frozen 0 added/removed/resized/moved; 29 nets; 90.13 mW
release_baa1ef1,runs/10_release_1_3.rst,release 1.3,signoff,58.3,0,9.0,,0,9496.4,make release in a clean clone: base SIGNOFF PASS (28 passed); ECO SIGNOFF FAIL on equiv alone; ECO scan shift lacked its chain report (fixed in ac93d2c)
drc_seed1_eco_d90d451,runs/10_release_1_3.rst,release 1.3 ECO,drc seed 1,,,,,0,,signoff --only drc --seed 1 on the ECO's GDS after the release run; passed in 863 s; 158 of 473 windows with the release run's sample
first_layout_1_4,runs/11_release_1_4.rst,release 1.4 RTL,final (trial),,,,,,,release 1.3's flow on the repaired RTL; skew with the derates in 88.4 ps SS / 61.3 FF; insertion 310.3 ps; two registers 45.5 um from a spare cluster
gates_unbuffered_1_4,runs/11_release_1_4.rst,release 1.4 RTL,final (trial),,,,,,,buffer below each large gate removed; skew 110.8 ps SS / 77.4 FF; SRAM branches loaded the trunk (122 ps slew); dropped
sram_root_1_4,runs/11_release_1_4.rst,release 1.4 RTL,final (trial),25.4,0,9.7,,,9476.3,SRAM branches from their own root; skew 70.1 ps SS / 47.8 FF; insertion 288.8 ps; floorplan check failed on the pin strip registers
record_51babef,runs/11_release_1_4.rst,release 1.4,signoff,39.7,0,9.1,,0,9509.4,full sign-off with --record: SIGNOFF OPEN tegmine_tl1 (27 passed; open: goals; 31.936 B/cycle against 32); 90.93 mW; skew 71.9 / 49.3 ps; DRC on the command's 95 windows
drc_seed1_51babef,runs/11_release_1_4.rst,release 1.4,drc seed 1,,,,,0,,signoff --only drc --seed 1 on release 1.4's GDS after the sign-off run; passed in 1732 s; 159 of 473 windows with the run's sample
probe_forced_read_hits,runs/12_forced_read_hits.rst,release 1.4 RTL,RTL probe,,,,,,,"hits behind a first hit once a target is overdue: at a bank row 8 at n+1 or n+3, 8 then 9 each for hits right behind each other; at a tag set 8 at n+1 and behind it; seeds 1 to 3 alike"
drc_seed2_51babef,runs/11_release_1_4.rst,release 1.4,drc seed 2,,,,,0,,signoff --only drc --seed 2 on release 1.4's GDS; passed in 1404 s; two seeds at a time
drc_seed3_51babef,runs/11_release_1_4.rst,release 1.4,drc seed 3,,,,,0,,signoff --only drc --seed 3 on release 1.4's GDS; passed in 1320 s; two seeds at a time
drc_seed4_51babef,runs/11_release_1_4.rst,release 1.4,drc seed 4,,,,,0,,signoff --only drc --seed 4 on release 1.4's GDS; passed in 1394 s; two seeds at a time
drc_seed5_51babef,runs/11_release_1_4.rst,release 1.4,drc seed 5,,,,,0,,signoff --only drc --seed 5 on release 1.4's GDS; passed in 1430 s; two seeds at a time
drc_seed6_51babef,runs/11_release_1_4.rst,release 1.4,drc seed 6,,,,,0,,signoff --only drc --seed 6 on release 1.4's GDS; passed in 1380 s; two seeds at a time
probe_forced_read_banks,runs/13_forced_read_banks.rst,release 1.4 RTL,RTL probe,,,,,,,"bank rows with the first hit or every hit in the other bank than the due row's: the first hit forced the read in each case, latencies as with every hit in the due row's bank (8 at n+1 or n+3; n+1 to n+3: 8, 9, 9); seeds 1 to 3 alike"
bench_forced_read_hits_fce4664,runs/13_forced_read_banks.rst,release 1.4 RTL,function checks,,,,,,,"bench with the hits behind a forced scrub read in test=scrub_force: signoff --only lock,design,bench,mutants,coverage passed (lines 100%, branches 99.70%, mutants 29/30 and 18/20, same survivors); --only gatesim passed 24/24 on 51babef's synthesized and final netlists"
