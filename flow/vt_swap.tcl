# Metal-free setup ECO on a routed database: cells on the failing setup
# paths at the slow corner move to their SLVT flavour, which has the same
# footprint and pins, so no wire changes. Reads ULTX_VT_SOURCE (a stage
# database in the build folder) and its extracted parasitics
# (ULTX_VT_SPEF), and writes 5_4_vt.odb.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

set source_stage 5_3_eco
if {[info exists ::env(ULTX_VT_SOURCE)]} {
    set source_stage $::env(ULTX_VT_SOURCE)
}
set spef $build/eco.spef
if {[info exists ::env(ULTX_VT_SPEF)]} {
    set spef $::env(ULTX_VT_SPEF)
}
read_db $build/$source_stage.odb
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
read_spef -corner slow $spef
read_spef -corner fast $spef
file mkdir $build/reports

# Cells on paths within the margin of failing move to SLVT, the worst
# paths first, until setup is met with the margin or nothing is left. The
# flow's session times both corners at once and read R09's route 16 ps
# better than sign-off's slow corner; with a margin of 20 ps, sign-off
# still read -2.1 ps on an input path, so the margin is 30 ps.
set margin 30.0
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set swapped 0
for {set round 0} {$round < 12} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "vt swap round %d: setup WNS %.1f ps, hold WNS %.1f ps" $round $worst \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$worst >= $margin} {
        break
    }
    set moves 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} {
                continue
            }
            set cell [[$inst cell] name]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $cell -> base flavour]} {
                continue
            }
            # Registers, latches, clock buffers and gates keep their
            # flavour: a faster register in R09 broke hold by 0.012 ps on
            # the scan path it launches
            if {[regexp {^(ICG|DLL|DHL|DFF|SDF|ASYNC)} $cell] || [string match clk* [get_full_name $inst]] \
                    || [string match clock_* [get_full_name $inst]] || [string match *delaybuf* [get_full_name $inst]]} {
                continue
            }
            set fast_cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
            if {$fast_cell eq ""} {
                continue
            }
            replace_cell $inst [lindex $fast_cell 0]
            incr moves
        }
    }
    puts "vt swap round $round: $moves cells to SLVT"
    incr swapped $moves
    if {$moves == 0} {
        break
    }
}
puts "$swapped cells moved to SLVT"

report_worst_slack -max -digits 1 > $build/reports/5_4_vt_slack.txt
report_tns -max -digits 1 >> $build/reports/5_4_vt_slack.txt
report_worst_slack -min -digits 1 >> $build/reports/5_4_vt_slack.txt
report_tns -min -digits 1 >> $build/reports/5_4_vt_slack.txt
puts [exec cat $build/reports/5_4_vt_slack.txt]

# A swap that worsens hold stops the stage. The session's hold reads
# below sign-off's (R09: -25.5 ps here, +5.1 ps at sign-off's fast
# corner), so hold is judged against its own start.
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_after < $hold_before - 0.5} {
    error [format "vt swap: hold fell from %.1f to %.1f ps" $hold_before $hold_after]
}
write_db $build/5_4_vt.odb
