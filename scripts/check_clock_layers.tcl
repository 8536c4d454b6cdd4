# ULTX clock wire above the leaf level on M5 to M7, on a routed database (ULTX_LAYOUT)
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

if {![info exists ::env(ULTX_LAYOUT)] || ![file isfile $::env(ULTX_LAYOUT)]} {
    say "FAIL clock_layers: no database in ULTX_LAYOUT"
    exit 1
}
read_db $::env(ULTX_LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
say "database $::env(ULTX_LAYOUT)"

# Pin access
# A trunk reaches the M1 pins of its buffers and gates through via stacks
# and short stubs. A piece on M1 to M4 passes only if it lies wholly
# within 0.5 um of one of the net's own pin shapes. That is the width of a
# VDD and VSS pair of M5 straps with their spacing (0.46 um), which the M4
# stub of a pin under the pair must clear before it can rise.
set access [expr {[info exists ::env(CLOCK_PIN_ACCESS)] ? $::env(CLOCK_PIN_ACCESS) : 0.5}]
set access_dbu [expr {round($access * $dbu)}]
set lowest [[$tech findLayer M5] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} {
        lappend layers [$layer getName]
    }
}

# The clock tree
# From every input port, through buffers, inverters and clock gates. A
# port whose tree reaches a flop, latch or SRAM clock pin is a clock, and a
# net of its tree that reaches none is above the leaf level.
proc passes {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    expr {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] || ([string match ICG* [$master getName]] && $pin eq "CLK")}
}
set trunks {}
set leaves 0
set clock_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pending [list [$bterm getNet]]
    set tree {}
    set sinks 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $tree [$net getName]]} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            if {[passes $iterm]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set leaf 1
                incr sinks
            }
        }
        dict set tree [$net getName] [list $net $leaf]
    }
    if {$sinks == 0} {
        continue
    }
    lappend clock_ports [$bterm getName]
    dict for {name entry} $tree {
        lassign $entry net leaf
        if {$leaf} {
            incr leaves
        } else {
            dict set trunks $name $net
        }
    }
}
say "clock ports [lsort $clock_ports], [dict size $trunks] nets above the leaf level, $leaves leaf nets"

# Pin shapes of a net, grown by the access distance
proc access_boxes {net} {
    global access_dbu
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $access_dbu}] [expr {[$box yMin] - $access_dbu}] [expr {[$box xMax] + $access_dbu}] [expr {[$box yMax] + $access_dbu}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [expr {[$box xMin] - $access_dbu}] [expr {[$box yMin] - $access_dbu}] [expr {[$box xMax] + $access_dbu}] [expr {[$box yMax] + $access_dbu}]]
            }
        }
    }
    return $boxes
}
proc inside {shape boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

# Wire by layer, net by net, and the pieces off M5 to M7 beyond the
# pin access allowance
say [format "%-48s %-8s%s %6s" net driver [join [lmap layer $layers {format %7s $layer}] ""] off]
set missed_nets {}
set access_only {}
set unrouted {}
set totals {}
foreach name [lsort [dict keys $trunks]] {
    set net [dict get $trunks $name]
    set driver -
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [regsub {_ASAP7_75t_.*} [[[$iterm getInst] getMaster] getName] {}]
        }
    }
    if {[llength [$net getBTerms]]} {
        set driver port
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        say [format "%-48s %-8s unrouted" $name $driver]
        continue
    }
    set boxes [access_boxes $net]
    set lengths {}
    set pieces 0
    set off 0
    set where ""
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            incr pieces
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                set layer_name [$via getName]
                set low [expr {[[$via getBottomLayer] getRoutingLevel] < $lowest}]
                set high [expr {[[$via getTopLayer] getRoutingLevel] > $highest}]
            } else {
                set layer [$shape getTechLayer]
                set layer_name [$layer getName]
                set length [expr {[$shape getLength] / $dbu}]
                dict set lengths $layer_name [expr {[dict exists $lengths $layer_name] ? [dict get $lengths $layer_name] + $length : $length}]
                set low [expr {[$layer getRoutingLevel] < $lowest}]
                set high [expr {[$layer getRoutingLevel] > $highest}]
            }
            if {($low && ![inside $shape $boxes]) || $high} {
                incr off
                if {$where eq ""} {
                    set where [format "%s at (%.3f %.3f)" $layer_name [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}]]
                }
            }
        }
    }
    if {$pieces == 0} {
        lappend unrouted $name
        say [format "%-48s %-8s unrouted" $name $driver]
        continue
    }
    set row [format "%-48s %-8s" $name $driver]
    foreach layer $layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set totals $layer [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0.0) + $length}]
        append row [format %7.1f $length]
    }
    append row [format " %6d" $off]
    if {$off > 0} {
        lappend missed_nets "$name: $off pieces, first $where"
    }
    set upper 0.0
    foreach layer {M5 M6 M7} {
        if {[dict exists $lengths $layer]} {
            set upper [expr {$upper + [dict get $lengths $layer]}]
        }
    }
    if {$upper == 0.0 && $off == 0} {
        lappend access_only $name
    }
    say $row
}
set row [format "%-48s %-8s" total ""]
foreach layer $layers {
    append row [format %7.1f [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0.0}]]
}
say $row

# Verdict
set pass [expr {[dict size $trunks] > 0 && [llength $unrouted] == 0 && [llength $missed_nets] == 0}]
say [format "%s clock_layers: %d nets above the leaf level, %d unrouted, %d with wire off M5 to M7 beyond %.2f um of their pins" \
    [expr {$pass ? "PASS" : "FAIL"}] [dict size $trunks] [llength $unrouted] [llength $missed_nets] $access]
foreach entry [lrange [concat $unrouted $missed_nets] 0 19] {
    say "     $entry"
}
if {[llength $access_only]} {
    say "     [llength $access_only] nets pass with no wire on M5 to M7, since all of it lies within the allowance, such as [lindex $access_only 0]"
}
exit [expr {!$pass}]
