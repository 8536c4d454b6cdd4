# Parasitics of a routed database: the detailed route's after its marker
# fix, the trunk reroute rounds and the clock slew rounds (5_2_clock.odb
# to route.spef), or, with ULTX_EXTRACT_DB and ULTX_EXTRACT_SPEF, a clock
# slew or slew ECO round's, for the next round to judge. The database is not written here,
# because extraction drops the router's patches.
source [file dirname [info script]]/settings.tcl

set source_db $build/5_2_clock.odb
set target_spef $build/route.spef
if {[info exists ::env(ULTX_EXTRACT_DB)]} {
    set source_db $::env(ULTX_EXTRACT_DB)
    set target_spef $::env(ULTX_EXTRACT_SPEF)
}
read_db $source_db
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $target_spef
