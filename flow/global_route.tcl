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

# M6 rows under the strap pairs
# A gcell row under an M6 strap pair still shows one or two M6 tracks to
# the global router, but none is usable once spacing counts, and none at
# the trunks' double spacing. In R13 16 trunk guides (69.5 um) lay in such
# rows, and the detailed router ran those pieces on M4 below the straps,
# up to 14.8 um of it. Every M6 track in those rows is taken away here.
# The adjustment acts only on gcell rows that lie wholly inside its
# region, so each region reaches half a row past its row on both sides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set strap_spans {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
                lappend strap_spans [list [$wire yMin] [$wire yMax]]
            }
        }
    }
}
set keep_off [expr {[$m6 getWidth] / 2 + 2 * [$m6 getSpacing]}]
set track_ys [[$block findTrackGrid $m6] getGridY]
# The router's gcells (0.57 um from the die's origin in R13) exist only
# once it has run, so the rows are laid out here and compared after it.
set gcell_size [expr {round(0.57 * $dbu)}]
set die [$block getDieArea]
set row_ys {}
for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $gcell_size} {
    lappend row_ys $y
}
set blocked_rows 0
for {set row 0} {$row < [llength $row_ys] - 1} {incr row} {
    set row_bottom [lindex $row_ys $row]
    set row_top [lindex $row_ys [expr {$row + 1}]]
    set free 0
    set tracks 0
    foreach track $track_ys {
        if {$track < $row_bottom || $track >= $row_top} {
            continue
        }
        incr tracks
        set clear 1
        foreach span $strap_spans {
            if {$track > [lindex $span 0] - $keep_off && $track < [lindex $span 1] + $keep_off} {
                set clear 0
                break
            }
        }
        incr free $clear
    }
    if {$tracks > 0 && $free == 0} {
        set half [expr {($row_top - $row_bottom) / 2}]
        set_global_routing_region_adjustment [list [expr {[$die xMin] / double($dbu)}] [expr {($row_bottom - $half) / double($dbu)}] \
            [expr {[$die xMax] / double($dbu)}] [expr {($row_top + $half) / double($dbu)}]] -layer M6 -adjustment 1.0
        incr blocked_rows
    }
}
puts "$blocked_rows gcell rows without a usable M6 track taken off M6"
if {$blocked_rows == 0} {
    error "global route: no M6 strap row found"
}
file mkdir $build/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
set grid_ys [[$block getGCellGrid] getGridY]
if {[lindex $grid_ys 0] != [$die yMin] || [lindex $grid_ys 1] - [lindex $grid_ys 0] != $gcell_size} {
    error "global route: gcell rows start at [lindex $grid_ys 0] with a pitch of [expr {[lindex $grid_ys 1] - [lindex $grid_ys 0]}] dbu, not as the M6 strap rows assumed"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and load, then setup and hold. Nets that cross the keep-out get
# buffers inside it, which the legalizer must carry past its default
# window of 27 um, so the window is opened to the block.
# Slew is first repaired to 25% under the limit on placement estimates:
# of R13's 705 pins over 75 ps after extraction, 600 had read 60 to 75 ps
# on this stage's routed estimates, and extraction read them up to 1.3
# times slower (1.0 to 1.2 for 560 of them). On routed estimates the same
# margin took over half an hour without ending, because every repeater
# routes its nets again. Load stays at the limit: with 20% on both (run
# R07) the resizer inserted 8,775 buffers in 4,450 nets and setup fell to
# -536 ps. Then slew and load are repaired at the limit on routed
# estimates.
# The incremental session opens first, so that the router follows the
# new buffers' nets: opened after a repair on placement estimates, it
# crashed in the legalizer's moves (signal 11 in addDirtyNet).
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 25
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_routed.rpt
estimate_parasitics -global_routing
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
set_dont_use {*_ASAP7_75t_SL}
# Hold to 15 ps: R13's two worst hold paths read +10 ps here and -1.5 ps
# in sign-off's extraction at the fast corner
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

# Setup repair's unbuffering leaves slews over the limit again (R13's
# worst, a port buffer's input, read 128 ps at the end of this stage),
# and their repair costs setup: in trial t4 its 81 buffers in 39 nets
# took setup from +0.05 to -72.6 ps. Setup is then repaired once more
# without unbuffering, which would undo them, and hold after it.
repair_design
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -sequence "sizeup,swap,buffer" -max_passes 200
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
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
