# Clock nets split for slew, sourced by the clock tree stage after the
# tree builder and again after the port skew step. ::split_buffers
# counts the buffers added, so that names stay unique across passes, and
# ::split_pass names the pass in the log.
#
# The builder leaves some clock nets too long or too loaded for 45 ps at
# the slow corner. Such a net's loads are split in two at the median of
# the longer side of their box. Where a clock buffer drives the net, it
# drives the first half from that half's centre and a copy of it the
# other. Behind a clock gate or the port, a new buffer next to the driver
# takes all loads, and later rounds split its net. Loads within a 20 um
# box share one buffer, and a lone load more than 30 um from its clock
# buffer on a slow net gets a new one halfway, or, at the end of a chain
# of single-load buffers, has the chain spread towards it. Each round is
# judged at 38 ps on M5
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
proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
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
set split_buffers_before $split_buffers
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
    puts "clock slew round $round after the $split_pass: [llength $slow_nets] nets over 38 ps or wide leaves"
    if {[llength $slow_nets] == 0} {
        break
    }
    if {[llength $slow_nets] <= 10} {
        foreach net $slow_nets {
            puts [format "  %s: %.1f ps, %d loads over %.1f um" [$net getName] [clock_net_slew $net] \
                [input_loads $net] [expr {[load_span $net] / double($dbu)}]]
        }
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

        # A lone far load at the end of a chain of single-load buffers (the
        # builder's delay chain, placed at its root) gets the chain spread
        # evenly along the way to it. A buffer halfway added a level in each
        # round: R13's free registers sat behind 15 delay buffers and then
        # 8 such levels.
        if {$clonable && [llength $loads] == 1} {
            set chain [list $driver]
            set upper [[$driver findITerm A] getNet]
            while {[input_loads $upper] == 1 && [set above [net_driver $upper]] ne "NULL"
                    && [string match BUF* [[$above getMaster] getName]]} {
                set chain [linsert $chain 0 $above]
                set upper [[$above findITerm A] getNet]
            }
            if {[llength $chain] >= 2} {
                lassign [driver_place $upper] start_x start_y
                lassign [lindex $loads 0] end_x end_y
                set steps [expr {[llength $chain] + 1}]
                set index 1
                foreach buffer $chain {
                    set x [expr {$start_x + ($end_x - $start_x) * $index / double($steps)}]
                    set y [expr {$start_y + ($end_y - $start_y) * $index / double($steps)}]
                    $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2)}] [expr {round($y)}]
                    incr index
                }
                continue
            }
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
            # when it is near or when the net is only wide, not slow. A
            # net flagged for its span alone kept its two loads 60 um
            # apart through every round, because each halfway buffer was
            # legalized beside the last: R13's encoder data window
            # registers sat behind 16 of them, about 140 ps.
            if {$clonable && [llength $group] == 1} {
                if {abs($x - $driver_x) + abs($y - $driver_y) < 1.5 * $box_limit || [clock_net_slew $net] <= 38.0} {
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
# The count is this pass's own: R16's log gave the running total (132
# after the port skew step, of which 12 were that pass's)
puts "[expr {$split_buffers - $split_buffers_before}] clock buffers added for slew after the $split_pass"
