# Detailed placement and the placed timing report
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/3_1_global.odb
source $flow_dir/constraints.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp -line {(ERROR|WARNING).*$} $placement_log problem]} {
    error "placement: $problem"
}

# Slow-corner timing with scan flops, clock gates, derates and uncertainty
estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max -digits 1 > $build/reports/3_2_worst_slack.txt
report_tns -max -digits 1 >> $build/reports/3_2_worst_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/3_2_setup_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/3_2_electrical.txt
report_design_area
puts [exec cat $build/reports/3_2_worst_slack.txt]

write_db $build/3_2_detail.odb
