# Detailed route
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/5_1_grt.odb
file mkdir $build/reports

# A fixed seed and thread count give the same wires on every run
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
    -or_seed 42 \
    -droute_end_iter 64 \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -drc_report_iter_step 4 \
    -verbose 1

check_antennas -report_file $build/reports/5_2_antennas.txt
write_db $build/5_2_route.odb
