# Global placement
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/2_5_scan.odb
source $flow_dir/constraints.tcl

# Wirelength-driven: the timing-driven mode spent over ten minutes
# rebuffering the full netlist on four threads, against under a minute
# without it, and the slew repair follows in the next stage.
global_placement -density 0.62

# The selector window (run records t19 to t25): the encoder's four
# selectors overlap in x 106-154, y 128-152 um, and their wire demand cost
# the detailed router most of its passes. A partial blockage of 50% there
# spreads their cells (t20: no marker after 19 passes), but a placement
# made with it from the start settles the parser, multiplexer and
# scheduler buffer outside their regions (t23). So a second pass starts
# from the placement above with the density penalty already at a weight
# that keeps cells near where they are, spreads the window and ends at the
# same overflow (t25: with 0.3 every unit keeps 83% or more inside its
# region, HPWL +6%; the default and 8e-4 let the cells gather and scatter
# again, the parser at 69%; 2 and 16 gave HPWL +8% and +17%). The
# blockage is taken away before legalization, which would take it as a
# full blockage.
set selector_window [odb::dbBlockage_create [ord::get_db_block] 106000 128000 154000 152000]
$selector_window setMaxDensity 50.0
global_placement -density 0.62 -skip_initial_place -init_density_penalty 0.3
odb::dbBlockage_destroy $selector_window

# Legal positions, so that the keep-out and tap checks see real cells
detailed_placement
report_design_area

write_db $build/3_1_global.odb
