# Clock arrival by sink group and hold buffers by path class
#
# Sourced by a stage that has timed the design with propagated clocks.
# Writes reports/<stage>_clock_groups.txt. A sink's group is the clock
# gate above it, or the free clock where no gate is, or the SRAMs.

proc clock_group_of {iterm} {
    set net [$iterm getNet]
    set delays 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [list "[[lindex [$net getBTerms] 0] getName] free" $delays]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            return [list "undriven" $delays]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list [$driver getName] $delays]
        }
        if {[string match *delay* [$driver getName]]} {
            incr delays
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return [list "behind $master" $delays]
        }
        set net [$input getNet]
    }
    return [list "undriven" $delays]
}

proc report_clock_groups {file_name} {
    sta::worst_slack_cmd max
    array set times {}
    array set delays {}
    foreach clock_pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$clock_pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $clock_pin]
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            continue
        }
        lassign [clock_group_of $iterm] group delay_count
        if {[$master isBlock]} {
            set group "SRAM clock pins"
        }
        dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
            foreach corner {slow fast} {
                if {[dict exists $corners $corner]} {
                    lappend times($group,$corner) [expr {[dict get $corners $corner] * 1e12}]
                }
            }
        }
        lappend delays($group) $delay_count
    }

    set out [open $file_name w]
    puts $out [format "%-34s %6s %6s  %-20s %-20s" group sinks delay "slow min/mean/max" "fast min/mean/max"]
    foreach group [lsort [array names delays]] {
        set line [format "%-34s %6d %6d " $group [llength $delays($group)] [tcl::mathfunc::max {*}$delays($group)]]
        foreach corner {slow fast} {
            if {![info exists times($group,$corner)]} {
                append line [format " %-20s" -]
                continue
            }
            set values $times($group,$corner)
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            append line [format " %5.0f/%5.0f/%5.0f      " [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
        }
        puts $out $line
    }
    close $out
}

# Hold buffers by the class of the path they sit on, traced through
# buffers in the database: scan input, SRAM input, or data between
# registers of one clock group, of two gated groups, from gated to free
# or back, or between the two clocks
proc is_buffer_inst {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc path_ends {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer_inst $inst]} {
            lappend ends {*}[path_ends [[$inst findITerm Y] getNet]]
        } else {
            lappend ends $iterm
        }
    }
    return $ends
}

proc path_start {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer_inst $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc clock_of_group {group} {
    if {[string match "out_clk*" $group] || [string match "u_mapper/*" $group] || [string match "u_fifo/u_read_gate/*" $group]} {
        return out_clk
    }
    return core_clk
}

proc report_hold_buffers {file_name} {
    set block [ord::get_db_block]
    set classes {}
    set count 0
    foreach inst [$block getInsts] {
        if {![string match hold* [lindex [split [$inst getName] /] end]] || [$inst findITerm Y] eq "NULL"} {
            continue
        }
        incr count
        set ends [path_ends [[$inst findITerm Y] getNet]]
        set end [lindex $ends 0]
        set start [path_start [[$inst findITerm A] getNet]]
        if {$end eq ""} {
            set class "no load"
        } elseif {[[$end getMTerm] getName] eq "SI"} {
            set class "scan input"
        } elseif {[[[$end getInst] getMaster] isBlock]} {
            set class "SRAM input"
        } elseif {$start ne "NULL" && [[$start getMaster] isBlock]} {
            set class "data, from an SRAM"
        } elseif {$start eq "NULL" || [$start findITerm CLK] eq "NULL" || [[$end getInst] findITerm CLK] eq "NULL"} {
            set class "data"
        } else {
            set start_group [lindex [clock_group_of [$start findITerm CLK]] 0]
            set end_group [lindex [clock_group_of [[$end getInst] findITerm CLK]] 0]
            if {[clock_of_group $start_group] ne [clock_of_group $end_group]} {
                set class "crossing"
            } elseif {$start_group eq $end_group} {
                set class "data, one group"
            } elseif {[string match "* free" $end_group]} {
                set class "data, gated to free"
            } elseif {[string match "* free" $start_group]} {
                set class "data, free to gated"
            } else {
                set class "data, gated to other gated"
            }
        }
        dict incr classes $class
    }
    set out [open $file_name w]
    puts $out "$count hold buffers"
    foreach class [lsort [dict keys $classes]] {
        puts $out [format "%-28s %6d" $class [dict get $classes $class]]
    }
    close $out
}
