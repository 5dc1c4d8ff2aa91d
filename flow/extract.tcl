# Parasitics of a routed DEF, extracted as the ECO's final stage extracts them

source [file join [file dirname [info script]] corners.tcl]
read_def $::env(EXTRACT_DEF)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
