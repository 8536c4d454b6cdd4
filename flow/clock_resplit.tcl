# Clock nets that the clock skew stage's port skew step made slow, split
# by copies of their buffers
#
# That step hangs leaf buffers on ancestor nets. In R25 it moved four
# buffers that clock parser port registers onto a trunk whose driver stood
# 60 to 90 um east of them: 7 loads over 185 um, which read 80.2 ps at
# sign-off's slow corner against 75, and 71.3 ps at the typical corner
# against the SDC's 45 on clock paths. The session reads the constraints as
# the tree stage does, with no reference pin, since the splits' calls to
# sta::network_changed leave a session whose port delays name a reference
# pin without paths; the clock repair stage reads them afresh, so its port
# budgets and hold repair see the split tree.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/4_2_skew.odb
source $flow_dir/constraints.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# A slow net is split by one copy of its buffer, fed from the buffer's
# own input net, so no level is added anywhere. The tree stage's splits
# (flow/clock_split.tcl) are not used here: they cut a net at its median
# and move its driver, which can leave the parent net with three loads far
# apart, and that net then gets a buffer halfway to its lone load and
# another at the centre of the rest, two new levels above the port
# registers (67.4 ps late on the estimate when tried on R26's tree). Here the loads are cut at the widest gap between them along
# the longer side of their box; the group nearer the driver stays on it,
# which does not move, and the copy drives the other.
proc resplit_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}
proc resplit_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set copies 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_skew_copy_(\d+)$} [$inst getName] -> number]} {
        set copies [expr {max($copies, $number + 1)}]
    }
}
set resplit_limit 38.0
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set slow {}
    set slews {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [set slew [resplit_slew $net]] > $resplit_limit} {
            lappend slow $net
            dict set slews [$net getName] $slew
        }
    }
    puts "clock split round $round: [llength $slow] clock nets over $resplit_limit ps on the M5 estimate"
    if {[llength $slow] == 0} {
        break
    }
    set made 0
    set lone {}
    foreach net $slow {
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [concat [resplit_centre [[$iterm getInst] getBBox]] [list $iterm]]
            }
        }
        puts [format "  %s: %.1f ps, %d loads, driver %s" [$net getName] [dict get $slews [$net getName]] [llength $loads] \
            [expr {$driver eq "NULL" ? "none" : [$driver getName]}]]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "  no copy: driven by a clock gate, a port or an inverter"
            continue
        }
        # A lone load far from its buffer: the buffer is sized up, which
        # adds no level either; a repeater would
        if {[llength $loads] < 2} {
            lappend lone $net
            continue
        }
        set xs [lsort -real [lmap load $loads {lindex $load 0}]]
        set ys [lsort -real [lmap load $loads {lindex $load 1}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        set sorted [lsort -real -index $axis $loads]
        set cut 1
        set widest -1.0
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        set first [lrange $sorted 0 [expr {$cut - 1}]]
        set second [lrange $sorted $cut end]
        lassign [resplit_centre [$driver getBBox]] driver_x driver_y
        set distances {}
        foreach group [list $first $second] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $group]
        }
        set distances [lsort -real -index 0 $distances]
        lassign [lindex $distances 1] distance x y group
        # The copy stands at the far group's centre where the parent net's
        # driver is nearer to that group than the driver is, else beside
        # the driver, so that the parent net gets no long branch and is not
        # itself made slow.
        set parent [[$driver findITerm A] getNet]
        set parent_driver NULL
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent_driver [$iterm getInst]
            }
        }
        set beside 0
        if {$parent_driver ne "NULL"} {
            lassign [resplit_centre [$parent_driver getBBox]] parent_x parent_y
            if {abs($x - $parent_x) + abs($y - $parent_y) > $distance} {
                set beside 1
            }
        }
        if {$beside} {
            set x $driver_x
            set y $driver_y
        }
        set name clock_skew_copy_$copies
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm Y] connect $copy_net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {round($x - [[$driver getMaster] getWidth] / 2)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        puts [format "  %s: %d of the loads, %.1f um from the driver, to %s at (%.1f, %.1f) um%s" [$net getName] \
            [llength $group] [expr {$distance / $dbu}] $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
            [expr {$beside ? ", beside the driver" : ""}]]
        incr copies
        incr made
    }
    foreach net $lone {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set before [$driver getMaster]
        set best $before
        set best_slew [resplit_slew $net]
        foreach size {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
            $driver swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            set slew [resplit_slew $net]
            if {$slew < $best_slew} {
                set best [$db findMaster $size]
                set best_slew $slew
            }
        }
        $driver swapMaster $best
        puts [format "  %s: one load, driver %s as %s, %.1f ps" [$net getName] [$driver getName] [$best getName] $best_slew]
        if {[$best getName] ne [$before getName]} {
            incr made
        }
    }
    if {$made == 0} {
        break
    }
    global_connect
    detailed_placement -max_displacement {1500 300}
    # The timer keeps the old slews of moved loads unless told
    sta::network_changed
    sta::delays_invalid
}
global_connect
detailed_placement

# Trunks made by the splits get the tree stage's double-spacing rule on
# M5 to M7, as every other trunk above the leaves has
set ndr [$block findNonDefaultRule clock_trunk]
if {$ndr eq "NULL"} {
    error "clock split: no clock_trunk rule in the database"
}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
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
puts "$trunks new clock trunk nets under the double-spacing rule"

# Port registers' offsets from their clock's mean arrival on the split
# tree, reported only: sign-off judges them after routing
set ::port_skew_report_only 1
source $flow_dir/port_skew.tcl

write_db $build/4_3_split.odb
