# Slew and load repair, detailed placement and the placed timing report
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/3_2_chains.odb
source $flow_dir/constraints.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
optimize_mirroring

# Setup repair by sizing and buffering. SLVT is allowed only in setup
# repair, by slack, so its share stays far under the 28% limit.
estimate_parasitics -placement
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
set_dont_use {*_ASAP7_75t_SL}
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp -line {(ERROR|WARNING).*$} $placement_log problem]} {
    error "placement: $problem"
}

# Slow-corner timing with scan flops, clock gates, derates and uncertainty
estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max -digits 1 > $build/reports/3_3_worst_slack.txt
report_tns -max -digits 1 >> $build/reports/3_3_worst_slack.txt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/3_3_setup_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/3_3_electrical.txt
report_design_area
puts [exec cat $build/reports/3_3_worst_slack.txt]

# Cells and area by unit, top-level glue and port buffers under ultx
set counts {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "ultx"}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $counts $unit]} {
        lassign [dict get $counts $unit] number total
        dict set counts $unit [list [incr number] [expr {$total + $area}]]
    } else {
        dict set counts $unit [list 1 $area]
    }
}
set file [open $build/reports/3_3_units.txt w]
dict for {unit figures} [lsort -stride 2 $counts] {
    puts $file [format "%-12s %7d cells %9.1f um2" $unit {*}$figures]
}
close $file

# SLVT share of the standard cells
set slvt 0
set standard 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr standard
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set file [open $build/reports/3_3_vt.txt w]
puts $file [format "SLVT %d of %d cells, %.2f%%" $slvt $standard [expr {100.0 * $slvt / $standard}]]
close $file

write_db $build/3_3_detail.odb
