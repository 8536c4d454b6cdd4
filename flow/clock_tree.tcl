# Clock tree, SRAM clock buffers and timing repair with propagated clocks
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/3_3_detail.odb
source $flow_dir/constraints.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_dont_use $dont_use

# The tree is routed on M5 to M7, whose resistance is far below the
# platform's estimate for clock wires, so the builder and every estimate
# after it use M5. The platform's setting comes back with the SDC.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# SRAM clock pins come off the tree here and get their own buffers after
# it. On the register tree the builder clocked them up to 150 ps early.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

# Tree in LVT buffers, leaves clustered to hold 45 ps at the slow corner.
# A leaf net runs on M2 to M4, so its cluster is kept to 20 um across: at
# 40 um, a run of an earlier version clustered five planner flops 26 um
# from the other eleven, and that leaf read 247 ps of slew at global route.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 20 \
    -distance_between_buffers 40 \
    -apply_ndr none \
    -repair_clock_nets

# Each SRAM clock pin gets its own buffer, tapped on the net that feeds
# the leaf buffer of one of its wrapper's registers, one level above it.
set wrapper_register {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set wrapper [file dirname [$inst getName]]
        if {![dict exists $wrapper_register $wrapper]} {
            dict set wrapper_register $wrapper $inst
        }
    }
}
set sram_buffers 0
foreach {sram gated_net} $sram_clocks {
    set wrapper [file dirname [$sram getName]]
    set register [dict get $wrapper_register $wrapper]
    set leaf_net [[$register findITerm CLK] getNet]
    set tap_net $leaf_net
    foreach iterm [$leaf_net getITerms] {
        set leaf [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$leaf getMaster] getName]]} {
            set tap_net [[$leaf findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] [string map {/ _} $wrapper]_sram_clock_buffer]
    set buffer_net [odb::dbNet_create $block [string map {/ _} $wrapper]_sram_clock]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $buffer_net
    [$sram findITerm clk] connect $buffer_net

    # Next to the clock pin, outside the halo; legalized below
    set pin_box [[$sram findITerm clk] getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - round(3.0 * $dbu)}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
}
puts "$sram_buffers SRAM clock buffers"

# The gates' own output drives the root of each gated tree, so each gate
# is sized up from the RTL's ICGx1.
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
    }
}

# The builder leaves some clock nets too long or too loaded for 45 ps at
# the slow corner. Such a net's loads are split in two at the median of
# the longer side of their box. Where a clock buffer drives the net, it
# drives the first half from that half's centre and a copy of it the
# other. Behind a clock gate or the port, a new buffer next to the driver
# takes all loads, and later rounds split its net. Loads within a 20 um
# box share one buffer, and a lone load more than 30 um from its clock
# buffer gets a new one halfway. Each round is judged at 38 ps on M5
# estimates. A leaf net (one that clocks a register or an SRAM) is routed
# below M5, where the M5 estimate reads it too fast, so a leaf net whose
# loads span more than 24 um is split as well, and so is any clock net
# whose loads span more than 50 um: a copy made in a late round read
# 102 ps over 134 um in a fresh session but passed the round's own
# estimate.
proc clock_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}
proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                return 1
            }
        }
    }
    return 0
}
proc load_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}
proc driver_place {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
proc centre {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
set box_limit [expr {20.0 * $dbu}]
set leaf_span_limit [expr {24.0 * $dbu}]
set trunk_span_limit [expr {50.0 * $dbu}]
set split_buffers 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set span [load_span $net]
        if {[clock_net_slew $net] > 38.0 || $span > $trunk_span_limit || ([is_leaf_net $net] && $span > $leaf_span_limit)} {
            lappend slow_nets $net
        }
    }
    puts "clock slew round $round: [llength $slow_nets] nets over 38 ps or wide leaves"
    if {[llength $slow_nets] == 0} {
        break
    }
    foreach net $slow_nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
            }
        }
        set xs [lsort -real [lmap load $loads {lindex $load 0}]]
        set ys [lsort -real [lmap load $loads {lindex $load 1}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        if {[llength $loads] == 1 || max($width, $height) <= $box_limit} {
            set groups [list $loads]
        } else {
            set axis [expr {$width >= $height ? 0 : 1}]
            set sorted [lsort -real -index $axis $loads]
            set half [expr {[llength $sorted] / 2}]
            set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        }
        lassign [driver_place $net] driver_x driver_y

        # A net driven by a clock buffer is split without a new level: the
        # buffer moves to the first group's centre and a copy of it, fed
        # from the same net, drives the second group. Every added level
        # made the free clock's port registers later than the mean.
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set clonable [expr {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]}]
        if {$clonable && [llength [lindex $groups 0]] > 1} {
            set index 0
            foreach group $groups {
                lassign [centre $group] x y
                set x [expr {round($x - [[$driver getMaster] getWidth] / 2)}]
                set y [expr {round($y)}]
                if {$index == 0} {
                    $driver setLocation $x $y
                } else {
                    set name clock_split_${round}_$split_buffers
                    set copy [odb::dbInst_create $block [$driver getMaster] $name]
                    set copy_net [odb::dbNet_create $block ${name}_net]
                    $copy_net setSigType CLOCK
                    [$copy findITerm A] connect [[$driver findITerm A] getNet]
                    [$copy findITerm Y] connect $copy_net
                    foreach load $group {
                        set iterm [lindex $load 3]
                        $iterm disconnect
                        $iterm connect $copy_net
                    }
                    $copy setLocation $x $y
                    $copy setPlacementStatus PLACED
                    incr split_buffers
                }
                incr index
            }
            continue
        }

        # Behind a clock gate or the clock port, one buffer next to the
        # driver takes every load; a later round splits its net by copies
        if {!$clonable} {
            set groups [list $loads]
        }

        foreach group $groups {
            lassign [centre $group] x y
            if {!$clonable} {
                set x $driver_x
                set y $driver_y
            }

            # A lone load gets its buffer halfway from the driver, or none
            # when it is near
            if {$clonable && [llength $group] == 1} {
                if {abs($x - $driver_x) + abs($y - $driver_y) < 1.5 * $box_limit} {
                    continue
                }
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
            # by odb, like the copies above: the resizer's insert_buffer
            # after odb's edits stopped on its parasitics (EST-0104)
            set name clock_split_${round}_$split_buffers
            set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
            set buffer_net [odb::dbNet_create $block ${name}_net]
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffer_net
            foreach load $group {
                set iterm [lindex $load 3]
                $iterm disconnect
                $iterm connect $buffer_net
            }
            $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            incr split_buffers
        }
    }
    foreach net [$block getNets] {
        if {[string match clock_split_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    global_connect
    detailed_placement -max_displacement {1500 300}

    # The timer keeps the old slews of moved loads unless told
    sta::network_changed
    sta::delays_invalid
}
puts "$split_buffers clock buffers added for slew"
global_connect
detailed_placement

# Port registers to within 25 ps of their clock's mean arrival
source $flow_dir/port_skew.tcl

# Trunks above the leaves get double spacing on M5 to M7
create_ndr -name clock_trunk -width *1 -spacing {M1 *1 M2 *1 M3 *1 M4 *1 M5 *2 M6 *2 M7 *2 M8 *1 M9 *1}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                set leaf 1
                break
            }
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "$trunks clock trunk nets under the double-spacing rule"

# Port budgets and latencies follow the built tree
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

write_db $build/4_cts.odb
