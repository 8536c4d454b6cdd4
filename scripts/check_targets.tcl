# ULTX SLVT share, utilization and scan chains on a placed or routed database (ULTX_LAYOUT)
set report_file ""
if {[info exists ::env(ULTX_REPORT)]} {
    set report_file [open $::env(ULTX_REPORT) w]
}
proc say {line} {
    global report_file
    puts $line
    if {$report_file ne ""} {
        puts $report_file $line
    }
}
set results {}
proc report {name pass detail} {
    global results
    lappend results $pass
    say [format "%-4s %-20s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
}
proc finish {} {
    global results
    set failed [llength [lsearch -all $results 0]]
    say "[expr {[llength $results] - $failed}] passed, $failed failed"
    exit [expr {$failed > 0 || [llength $results] == 0}]
}

if {![info exists ::env(ULTX_LAYOUT)] || ![file isfile $::env(ULTX_LAYOUT)]} {
    report database 0 "no database in ULTX_LAYOUT"
    finish
}
read_db $::env(ULTX_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
say "database $::env(ULTX_LAYOUT)"

# Cell classes
# Logic cells are the synthesized netlist's cells as they stand in the
# layout, resized, swapped to scan flops or swapped to SLVT in place. Every
# cell that a later stage adds is counted apart: ties, the scan stage's
# lockup latches and inverters, the clock tree, hold buffers and the other
# repair buffers (ports, slew, wire length and setup). Added buffers are
# told from Yosys's own by name, since Yosys names its cells _N_ and the
# resizer names its buffers after the repair (wire, load_slew, hold).
proc pass_through {master} {
    regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}
set classes {logic tie scan clock hold repair fill tap decap macro}
set count {}
set slvt {}
set cell_area {}
foreach class $classes {
    dict set count $class 0
    dict set slvt $class 0
    dict set cell_area $class 0.0
}

# Clock cells: the buffers and inverters between a clock pin (flops,
# latches, clock gates, SRAMs) and its port or clock gate
set clock_cells {}
set visited {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {!([$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && [$mterm getName] eq "clk"))} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
            dict set visited [$net getName] 1
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            set net NULL
            if {$driver ne "NULL" && [pass_through [$driver getMaster]]} {
                dict set clock_cells [$driver getName] 1
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        set net [$input getNet]
                    }
                }
            }
        }
    }
}

set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set leaf [lindex [split [$inst getName] /] end]
    if {[$master isBlock]} {
        set class macro
        lappend macros $inst
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
        set class fill
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set class tap
    } elseif {[string match DECAP* $name]} {
        set class decap
    } elseif {[string match TIE* $name]} {
        set class tie
    } elseif {[string match scan_lockup_* $leaf] || [string match *_q_inverter $leaf]} {
        set class scan
    } elseif {[dict exists $clock_cells [$inst getName]]} {
        set class clock
    } elseif {[pass_through $master] && [regexp {^hold\d+$} $leaf]} {
        set class hold
    } elseif {[pass_through $master] && ![regexp {^_\d+_$} $leaf]} {
        set class repair
    } else {
        set class logic
    }
    dict incr count $class
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr slvt $class
    }
    dict set cell_area $class [expr {[dict get $cell_area $class] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
foreach class [lrange $classes 0 end-1] {
    say [format "     %-6s %7d cells, %6d SLVT, %9.1f um2" $class [dict get $count $class] [dict get $slvt $class] [dict get $cell_area $class]]
}

# SLVT share
# Fill, taps and decap carry no logic, so the share is taken over the
# other placed cells, which gives the larger share.
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
set placed_cells 0
set placed_slvt 0
set placed_area 0.0
foreach class {logic tie scan clock hold repair} {
    incr placed_cells [dict get $count $class]
    incr placed_slvt [dict get $slvt $class]
    set placed_area [expr {$placed_area + [dict get $cell_area $class]}]
}
if {$placed_cells == 0} {
    report slvt_share 0 "no placed cells"
} else {
    set share [expr {100.0 * $placed_slvt / $placed_cells}]
    set all_cells [expr {$placed_cells + [dict get $count fill] + [dict get $count tap] + [dict get $count decap]}]
    set all_slvt [expr {$placed_slvt + [dict get $slvt fill] + [dict get $slvt tap] + [dict get $slvt decap]}]
    report slvt_share [expr {$share <= $slvt_limit}] [format "%.2f%% of %d placed cells (limit %.0f%%), %.2f%% of all %d standard cells" \
        $share $placed_cells $slvt_limit [expr {100.0 * $all_slvt / $all_cells}] $all_cells]
}

# Size
# The specification plans 73,600 logic cells at LANES = 4, from the flow's
# synthesis. The tolerance covers the buffers that setup repair removes;
# LANES = 2 or 8 would miss it by 8% and 26%.
set size_plan [expr {[info exists ::env(SIZE_PLAN)] ? $::env(SIZE_PLAN) : 73600}]
set size_tolerance 5.0
set logic_cells [dict get $count logic]
set size_error [expr {100.0 * ($logic_cells - $size_plan) / $size_plan}]
report size_cells [expr {abs($size_error) <= $size_tolerance}] [format "%d logic cells, %+.1f%% against %d (tolerance %.0f%%), %d placed cells in all" \
    $logic_cells $size_error $size_plan $size_tolerance $placed_cells]

# Free area
# The core less the keep-out and every macro grown by its 2 um halo, each
# clipped to the core and counted once where they overlap.
set halo 2.0
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set taken {}
set keepouts 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend taken [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        incr keepouts
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
}
set clipped {}
foreach box $taken {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    if {$x1 > $x0 && $y1 > $y0} {
        lappend clipped [list $x0 $y0 $x1 $y1]
    }
}
set xs [lsort -real -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $clipped {list [lindex $box 1] [lindex $box 3]}]]]
set taken_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
        set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
        foreach box $clipped {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set taken_area [expr {$taken_area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
                break
            }
        }
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free [expr {$core_area - $taken_area}]

# The floorplan sized the core with whole halo rings, and some of them lie
# outside the core, so its own free area is printed beside this one.
set sizing_free $core_area
foreach box [lrange $clipped 0 [expr {$keepouts - 1}]] {
    lassign $box x0 y0 x1 y1
    set sizing_free [expr {$sizing_free - ($x1 - $x0) * ($y1 - $y0)}]
}
foreach box [lrange $taken $keepouts end] {
    lassign $box x0 y0 x1 y1
    set sizing_free [expr {$sizing_free - ($x1 - $x0) * ($y1 - $y0)}]
}

# Utilization
# The specification's 48% is the starting figure, from the cell area that
# the floorplan recorded. The placed figure only grows from it, with scan,
# repair and clock buffers, so it is printed and not judged.
set property [odb::dbDoubleProperty_find $block ultx_floorplan_cell_area]
if {$keepouts != 1 || [llength $macros] != 9} {
    report utilization 0 "$keepouts keep-outs and [llength $macros] macros, expected one and nine"
} elseif {$property eq "NULL"} {
    report utilization 0 "the floorplan recorded no cell area"
} else {
    set start [expr {100.0 * [$property getValue] / $free}]
    report utilization [expr {abs($start - 48.0) <= 0.5}] [format "%.1f%% at the floorplan over %.0f um2 free (specification 48%%)" $start $free]
    say [format "     core %.0f um2, less %.0f um2 under the keep-out, the macros and their halos" $core_area $taken_area]
    say [format "     %.1f%% over the %.0f um2 that the floorplan's sizing counts, with whole halo rings" \
        [expr {100.0 * [$property getValue] / $sizing_free}] $sizing_free]
    set physical [expr {[dict get $cell_area tap] + [dict get $cell_area decap]}]
    say [format "     now %.1f%% in placed cells, %.1f%% with taps and decap" [expr {100.0 * $placed_area / $free}] [expr {100.0 * ($placed_area + $physical) / $free}]]
}

# Scan chains
# A chain is followed from its scan_in port, net by net, through buffers
# and inverters to the one SI pin, lockup latch or scan_out port that
# each net feeds. Functional loads of a flop's output are passed over.
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc next_links {net} {
    set links {}
    set fallback {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend links [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend links [list flop $inst]
            } elseif {$pin eq "D" && [regexp {^(DLL|DHL)} [$master getName]]} {
                lappend links [list latch $inst]
            } elseif {$pin eq "D" && [string match DFFASRHQN* [$master getName]]} {
                lappend fallback [list flop $inst]
            } elseif {[pass_through $master]} {
                lappend pending [output_of $inst]
            }
        }
    }
    # An asynchronous flop counts only where nothing else continues the chain
    expr {[llength $links] ? $links : $fallback}
}

# Clock domain: the clock port reached back through buffers, inverters
# and clock gates
proc domain_of {inst} {
    global domain_cache
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists domain_cache($name)]} {
            set domain $domain_cache($name)
            break
        }
        lappend path $name
        set domain unknown
        set driver NULL
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set domain [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set net NULL
        if {$domain eq "unknown" && $driver ne "NULL"} {
            set master [$driver getMaster]
            if {[string match ICG* [$master getName]]} {
                set net [[$driver findITerm CLK] getNet]
            } elseif {[pass_through $master]} {
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    foreach name $path {
        set domain_cache($name) $domain
    }
    return $domain
}

set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend scan_ins [list $index $bterm]
    }
}
set scan_ins [lsort -integer -index 0 $scan_ins]
set chained {}
set lengths {}
set problems {}
foreach entry $scan_ins {
    lassign $entry index bterm
    set elements {}
    set end ""
    set net [$bterm getNet]
    while {1} {
        set links [next_links $net]
        if {[llength $links] == 0} {
            lappend problems "chain $index stops after [expr {[llength $elements] ? [[lindex $elements end] getName] : [$bterm getName]}]"
            break
        }
        if {[llength $links] > 1} {
            lappend problems "chain $index forks after [expr {[llength $elements] ? [[lindex $elements end] getName] : [$bterm getName]}]"
            break
        }
        lassign [lindex $links 0] kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $chained [$object getName]]} {
            lappend problems "chain $index meets [$object getName] a second time"
            break
        }
        dict set chained [$object getName] $index
        lappend elements $object
        set net [output_of $object]
    }

    # Element checks along the chain
    set flops {}
    set latches 0
    set previous ""
    set latch ""
    set domains {}
    foreach inst $elements {
        set master [[$inst getMaster] getName]
        set domain [domain_of $inst]
        if {$domain ni {core_clk out_clk}} {
            lappend problems "chain $index: [$inst getName] is clocked from $domain"
        }
        if {[regexp {^(DLL|DHL)} $master]} {
            incr latches
            set latch $inst
            continue
        }
        lappend flops $inst
        if {[string match DFFASRHQN* $master]} {
            lappend problems "chain $index holds the asynchronous flop [$inst getName]"
        }
        if {$previous ne "" && [lindex $domains end] ne $domain} {
            if {$latch eq ""} {
                lappend problems "chain $index passes from [lindex $domains end] to $domain at [$inst getName] without a lockup latch"
            } elseif {![string match DLL* [[$latch getMaster] getName]] || [domain_of $latch] ne [lindex $domains end]} {
                lappend problems "chain $index: lockup latch [$latch getName] is not a DLL on the launching clock [lindex $domains end]"
            }
        }
        if {[lindex $domains end] ne $domain} {
            lappend domains $domain
        }
        set previous $inst
        set latch ""
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends [expr {$end eq "" ? "on no port" : "on $end"}]"
    }
    if {[llength $flops] && [string match */stage1* [[lindex $flops end] getName]]} {
        lappend problems "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths [llength $flops]
    say [format "     chain %2d %5d flops %d latches %-17s first %s last %s" $index [llength $flops] $latches [join $domains >] \
        [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}] [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]]
}

# Scan flops outside every chain
set loose {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    lappend problems "[llength $loose] scan flops in no chain, such as [lindex $loose 0]"
}

report scan_chains [expr {[llength $scan_ins] == 20 && [llength $problems] == 0}] \
    "[llength $scan_ins] chains of 20, [dict size $chained] cells chained[expr {[llength $problems] ? ", [llength $problems] problems" : ""}]"
foreach problem [lrange $problems 0 19] {
    say "     $problem"
}

# Length balance: the shortest chain within 5% of the longest
if {[llength $lengths] == 0 || [tcl::mathfunc::max {*}$lengths] == 0} {
    report chain_lengths 0 "no chain to measure"
} else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    report chain_lengths [expr {$spread <= 5.0}] [format "%d to %d flops, (max - min) / max = %.2f%% (limit 5%%)" $shortest $longest $spread]
}

finish
