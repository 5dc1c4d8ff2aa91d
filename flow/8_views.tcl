# LEF abstract of the final layout

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FINAL_DIR)/6_final.odb

# Every layer that the block uses is blocked over the whole outline. The
# signals route on M1 to M7 up to the edge, and M8 and M9 carry only the
# supply straps, which are the block's power pins.
write_abstract_lef -bloat_occupied_layers $results_dir/$top.lef
