# Metal-free ECO on the routed database: cells on failing setup paths,
# then the drivers of nets over the slew limit, move to their SLVT
# flavour, which has the same footprint and pins, so no wire changes.
# Reads the detailed route after its marker fix, the trunk reroute
# rounds and the clock slew rounds (or ULTX_VT_SOURCE, a stage database in the
# build folder) and its extracted parasitics (or ULTX_VT_SPEF), and
# writes 5_4_vt.odb, which the slew ECO (flow/slew_resize.tcl) reads.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

set source_stage 5_2_clock
if {[info exists ::env(ULTX_VT_SOURCE)]} {
    set source_stage $::env(ULTX_VT_SOURCE)
}
set spef $build/route.spef
if {[info exists ::env(ULTX_VT_SPEF)]} {
    set spef $::env(ULTX_VT_SPEF)
}
read_db $build/$source_stage.odb
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
read_spef -corner slow $spef
read_spef -corner fast $spef
file mkdir $build/reports

# Registers, latches, clock buffers and gates keep their flavour: a
# faster register in R09 broke hold by 0.012 ps on the scan path it
# launches. Returns the SLVT cell for another, or "".
proc slvt_twin {inst} {
    set cell [[$inst cell] name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $cell -> base flavour]} {
        return ""
    }
    set name [get_full_name $inst]
    if {[regexp {^(ICG|DLL|DHL|DFF|SDF|ASYNC)} $cell] || [string match clk* $name]
            || [string match clock_* $name] || [string match *delaybuf* $name]} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
}

# A swap speeds every path through the cell, hold paths too, so a cell
# whose output has less than hold_room ps of hold slack in this session
# keeps its flavour. A round's swaps then stay while the session's worst
# hold stays within 0.5 ps of its start; otherwise those on the hold
# paths below that line are put back (keep_round below). The session reads
# hold below sign-off's (R09: -25.5 ps here, +5.1 ps at sign-off's fast
# corner), so hold is judged against the session's own start. Run R11
# swapped 1,246 cells on its setup paths without the per-cell test, and
# hold fell from -1.1 to -8.5 ps here; its put-back took cell objects
# that replace_cell did not apply.
set hold_room 15.0
if {[info exists ::env(ULTX_VT_HOLD_ROOM)]} {
    # for a trial of the put-back
    set hold_room $::env(ULTX_VT_HOLD_ROOM)
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
proc hold_slack_out {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Swaps the candidates that have a twin and hold room, every slack read
# before the first swap; returns {instance cell-before} pairs
proc swap_to_slvt {candidates} {
    global hold_room refused
    set chosen {}
    foreach inst $candidates {
        if {[dict exists $refused [get_full_name $inst]]} {
            continue
        }
        set fast_cell [slvt_twin $inst]
        if {$fast_cell ne "" && [hold_slack_out $inst] >= $hold_room} {
            lappend chosen $inst $fast_cell
        }
    }
    set swaps {}
    foreach {inst fast_cell} $chosen {
        lappend swaps $inst [get_name [$inst liberty_cell]]
        replace_cell $inst $fast_cell
    }
    return $swaps
}

# A round's swaps are kept while the session's worst hold stays within
# 0.5 ps of its start. Otherwise the swapped cells on the hold paths
# below that line are put back, the worst paths first, until hold is
# within it again; those cells are refused in later rounds. Returns the
# number of swaps kept. The former rule put a whole round back: on trial
# t20's spread placement it kept none of 1,780 setup swaps (setup
# -32.8 ps), where this one puts back 15 (t21: setup +30.9 ps). Where no
# round lowers hold, as on R19's route, both give the same swaps.
set refused [dict create]
proc keep_round {step round swaps} {
    global hold_before refused
    set limit [expr {$hold_before - 0.5}]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold >= $limit} {
        return [expr {[llength $swaps] / 2}]
    }
    set swapped [dict create]
    foreach {inst cell} $swaps {
        dict set swapped [get_full_name $inst] [list $inst $cell]
    }
    set put_back 0
    while {$hold < $limit} {
        set found 0
        foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $limit] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL"} {
                    continue
                }
                set name [get_full_name $inst]
                if {![dict exists $swapped $name]} {
                    continue
                }
                lassign [dict get $swapped $name] inst cell
                set original [lindex [get_lib_cells */$cell] 0]
                if {$original eq ""} {
                    error "vt swap: no cell $cell to put back on $name"
                }
                replace_cell $inst $original
                dict unset swapped $name
                dict set refused $name 1
                incr put_back
                set found 1
            }
        }
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {!$found} {
            break
        }
    }
    puts [format "vt swap %s round %d: hold fell, %d of %d cells put back, hold %.1f ps" $step $round \
        $put_back [expr {[llength $swaps] / 2}] $hold]
    if {$hold < $limit} {
        error [format "vt swap: hold %.1f ps after putting back, against %.1f ps at the start" $hold $hold_before]
    }
    return [dict size $swapped]
}

# Setup: cells on paths within the margin of failing move to SLVT, the
# worst paths first, until setup is met with the margin or nothing is
# left. The flow's session times both corners at once and read R09's
# route 16 ps better than sign-off's slow corner; with a margin of 20 ps,
# sign-off still read -2.1 ps on an input path, so the margin is 30 ps.
set margin 30.0
set setup_swapped 0
for {set round 0} {$round < 12} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "vt swap setup round %d: setup WNS %.1f ps, hold WNS %.1f ps" $round $worst \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$worst >= $margin} {
        break
    }
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL"} {
                dict set candidates $inst 1
            }
        }
    }
    set swaps [swap_to_slvt [dict keys $candidates]]
    puts "vt swap setup round $round: [expr {[llength $swaps] / 2}] cells to SLVT"
    if {[llength $swaps] == 0} {
        break
    }
    set kept [keep_round setup $round $swaps]
    incr setup_swapped $kept
    if {$kept == 0} {
        break
    }
}
puts "$setup_swapped cells moved to SLVT for setup"

# Slew: the driver of each net with a pin over the SDC's limit at the
# slow corner moves to SLVT, whose stronger drive sharpens its edges.
# Sign-off read 2,964 such pins on R09, against 456 at global route.
proc slew_violators {} {
    global build
    set report $build/reports/5_4_vt_slew_round.txt
    report_check_types -max_slew -violators -no_line_splits > $report
    set pins {}
    set flagged 0
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        incr flagged
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} {
            error "vt swap: cannot read the slew report line '$line'"
        }
        dict set pins $name 1
    }
    close $stream
    puts "vt swap: $flagged slew lines, [dict size $pins] pins"
    return [dict keys $pins]
}
set slew_swapped 0
for {set round 0} {$round < 3} {incr round} {
    set violators [slew_violators]
    puts "vt swap slew round $round: [llength $violators] pins over the slew limit at the slow corner"
    set candidates {}
    foreach pin $violators {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net] {
            if {[get_property $driver direction] eq "output" && [$driver instance] ne "NULL"} {
                dict set candidates [$driver instance] 1
            }
        }
    }
    set swaps [swap_to_slvt [dict keys $candidates]]
    puts "vt swap slew round $round: [expr {[llength $swaps] / 2}] drivers to SLVT"
    if {[llength $swaps] == 0} {
        break
    }
    set kept [keep_round slew $round $swaps]
    incr slew_swapped $kept
    if {$kept == 0} {
        break
    }
}
puts "$slew_swapped cells moved to SLVT for slew"
puts "[llength [slew_violators]] pins over the slew limit at the slow corner after the swap"

report_worst_slack -max -digits 1 > $build/reports/5_4_vt_slack.txt
report_tns -max -digits 1 >> $build/reports/5_4_vt_slack.txt
report_worst_slack -min -digits 1 >> $build/reports/5_4_vt_slack.txt
report_tns -min -digits 1 >> $build/reports/5_4_vt_slack.txt
puts [exec cat $build/reports/5_4_vt_slack.txt]
report_check_types -max_slew -violators > $build/reports/5_4_vt_slew.txt
write_db $build/5_4_vt.odb
