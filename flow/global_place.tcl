# Global placement
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/2_5_scan.odb
source $flow_dir/constraints.tcl

# Wirelength-driven: the timing-driven mode spent over ten minutes
# rebuffering the full netlist on four threads, against under a minute
# without it, and the slew repair follows in the next stage.
# Routability-driven: in run R09 the detailed router's markers gathered in
# the encoder's selectors (about 20 x 20 um, 60% on M2) and fell slowly
# after the fourth pass, with no global-route overflow anywhere; the
# placer now inflates cells where its congestion estimate is high.
global_placement -density 0.62 -routability_driven

# Legal positions, so that the keep-out and tap checks see real cells
detailed_placement
report_design_area

write_db $build/3_1_global.odb
