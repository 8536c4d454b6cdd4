# Parasitics of the routed database for the ECO. The database is not
# written here, because extraction drops the router's patches.
source [file dirname [info script]]/settings.tcl

read_db $build/5_2_fixed.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
