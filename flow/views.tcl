# Hand-off views of the final layout: abstract LEF and a timing model for
# one corner. Each corner runs in a session of its own, because with both
# loaded the fast model gets the slow clock-to-output delays.
source [file dirname [info script]]/settings.tcl
set corner $::env(ULTX_VIEW_CORNER)

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $build/final.odb
read_spef $build/final.spef

# The model is written without the ports' driving cell, which would add
# its delay to every arc of the clock port.
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
set ::ULTX_TIMING_MODEL 1
read_sdc $flow_dir/ultx.sdc
file mkdir $build/views
write_timing_model -library_name ultx_$corner $build/views/ultx_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ultx.lef
    write_sdc -no_timestamp $build/views/ultx_func.sdc
}
