# Global route and timing repair on its parasitics
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Signals on M2 to M7, trunks above the leaf buffers on M5 to M7. The
# platform's 25% capacity adjustment stays on M2 to M4 only: with it on M5
# to M7 too, global routes of R09's tree took trunks under the
# double-spacing rule on detours, a 51 um net to 205 um of wire and 202 ps
# of slew (154 ps in sign-off's extraction), while M5 to M7 were 13%, 18%
# and 1.5% used. Without it there, the same tree's longest detour went
# and its worst trunk slew fell from 202 to 69 ps at global route.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0
file mkdir $build/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and load on routed estimates, then setup and hold. Nets that cross
# the keep-out get buffers inside it, which the legalizer must carry past
# its default window of 27 um, so the window is opened to the block.
# Slew is repaired to 20% under the limit: of R13's 705 pins over 75 ps
# after extraction, 600 had read 60 to 75 ps here, and extraction read
# them up to 1.3 times slower (1.0 to 1.2 for 560 of them). Load stays
# at the limit: with 20% on both (run R07) the resizer inserted 8,775
# buffers in 4,450 nets and setup fell to -536 ps.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
set_dont_use {*_ASAP7_75t_SL}
# Hold to 15 ps: R13's two worst hold paths read +10 ps here and -1.5 ps
# in sign-off's extraction at the fast corner
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

# Setup repair's new buffers and moves can leave slews over the limit
# again: R13's worst, a port buffer's input, read 128 ps at the end of
# this stage
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair
check_antennas -report_file $build/reports/5_1_antennas.txt

# Reports on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/reports/5_1_slack.txt
report_tns -max -digits 1 >> $build/reports/5_1_slack.txt
report_worst_slack -min -digits 1 >> $build/reports/5_1_slack.txt
report_tns -min -digits 1 >> $build/reports/5_1_slack.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/5_1_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/5_1_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_electrical.txt
report_design_area
puts [exec cat $build/reports/5_1_slack.txt]

write_db $build/5_1_grt.odb
