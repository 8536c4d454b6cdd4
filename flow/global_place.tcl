# Global placement with timing, and repair of slew and load
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/2_5_scan.odb
source $flow_dir/constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Signals stay on M2 to M7, and the clock trunks keep to M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7

global_placement -timing_driven -density 0.6

estimate_parasitics -placement
repair_design
report_design_area

write_db $build/3_1_global.odb
