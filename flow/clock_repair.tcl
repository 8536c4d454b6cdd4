# Timing repair with propagated clocks on the finished tree
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/4_3_split.odb
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Port budgets and latencies follow the built tree, read afresh on the
# tree as the clock split stage left it
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Setup, then hold at both corners, with the slow corner's late derate
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp -line {(ERROR|WARNING).*$} $placement_log problem]} {
    error "placement: $problem"
}

# Reports with propagated clocks
estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max -digits 1 > $build/reports/4_cts_slack.txt
report_tns -max -digits 1 >> $build/reports/4_cts_slack.txt
report_worst_slack -min -digits 1 >> $build/reports/4_cts_slack.txt
report_tns -min -digits 1 >> $build/reports/4_cts_slack.txt
report_clock_skew -digits 1 > $build/reports/4_cts_skew.txt
report_clock_latency -digits 1 >> $build/reports/4_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/4_cts_electrical.txt
report_design_area
puts [exec cat $build/reports/4_cts_slack.txt]

source $flow_dir/clock_report.tcl
report_clock_groups $build/reports/4_cts_clock_groups.txt
puts [exec cat $build/reports/4_cts_clock_groups.txt]
report_hold_buffers $build/reports/4_cts_hold_buffers.txt
puts [exec cat $build/reports/4_cts_hold_buffers.txt]

write_db $build/4_cts.odb
