# Global placement
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/2_5_scan.odb
source $flow_dir/constraints.tcl

# Wirelength-driven: the timing-driven mode spent over ten minutes
# rebuffering the full netlist on four threads, against under a minute
# without it, and the slew repair follows in the next stage.
global_placement -density 0.62

# Legal positions, so that the keep-out and tap checks see real cells
detailed_placement
report_design_area

write_db $build/3_1_global.odb
