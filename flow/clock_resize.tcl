# Clock slew on the routed trunks: the driver of each clock tree net with
# a pin over the target at the slow corner is sized up, given room, and
# its nets are routed again (flow/resize_common.tcl). The trunk reroute
# rounds take the trunks off M2 to M4 and bring them back on M5 to M7
# with longer paths than the clock stage sized the tree for: in run R24,
# four trunk buffer inputs read 74 to 80 ps at SS against 45 ps. One
# round of flow/clock_rounds.sh, with the database, its parasitics and
# the output from ULTX_CLOCK_DB, ULTX_CLOCK_SPEF and ULTX_CLOCK_OUT.
# Writes reports/5_2_clock_round<N>.status: "clean" (no pin over the
# target), "stuck" (pins over it, no driver sized or copied), "hold"
# (hold below ULTX_CLOCK_HOLD_FLOOR at the start), "checked" (with
# ULTX_CLOCK_CHECK_ONLY, after the hold test) or "sized <count> markers
# <count>", the only one with a database written.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

set stage "clock resize"
set stage_reports 5_2_clock
set round $::env(ULTX_CLOCK_ROUND)
read_db $::env(ULTX_CLOCK_DB)
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
read_spef -corner slow $::env(ULTX_CLOCK_SPEF)
read_spef -corner fast $::env(ULTX_CLOCK_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
source $flow_dir/resize_common.tcl

# The limit is 45 ps on every pin of the tree. A sized driver's net is
# brought to 40 ps, which leaves 5 ps for its new route, and the net on
# its input, loaded by the larger input, may reach 42 ps.
set clock_limit 45.0
set clock_target 40.0
set input_target 42.0

# Tree nets, from each clock's source port through buffers, inverters
# and clock gates
proc iterator_list {iterator} {
    set found {}
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}
proc output_nets {inst} {
    set nets {}
    foreach pin [iterator_list [$inst pin_iterator]] {
        if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
            lappend nets [$pin net]
        }
    }
    return $nets
}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pending [[$source term] net]
    }
}
set tree {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in {NULL {}} || [dict exists $tree [get_full_name $net]]} {
        continue
    }
    dict set tree [get_full_name $net] $net
    foreach pin [iterator_list [$net pin_iterator]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {[regexp {^(BUF|INV|CKINV|HB)} $cell] || ([string match ICG* $cell] && [get_property $pin lib_pin_name] eq "CLK")} {
            lappend pending {*}[output_nets $inst]
        }
    }
}

set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "clock resize: round %s, %d tree nets, setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [dict size $tree] $setup_before $hold_before]
set stream [open $build/reports/5_2_clock_round$round.hold w]
puts $stream $hold_before
close $stream

# A copy is judged on the next round's extraction: where hold fell more
# than 0.5 ps below the first round's start (ULTX_CLOCK_HOLD_FLOOR), the
# rounds go back to the database before it
if {[info exists ::env(ULTX_CLOCK_HOLD_FLOOR)] && $hold_before < $::env(ULTX_CLOCK_HOLD_FLOOR)} {
    puts [format "clock resize: hold %.1f ps is below %.1f ps" $hold_before $::env(ULTX_CLOCK_HOLD_FLOOR)]
    set status [open $build/reports/5_2_clock_round$round.status w]
    puts $status hold
    close $status
    exit
}

# Drivers of tree nets over the target
set drivers {}
set driven {}
dict for {name net} $tree {
    set worst [net_slew $net]
    if {$worst <= $clock_target} {
        continue
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [$pin instance]
        }
    }
    if {$driver eq ""} {
        puts [format "clock resize: %s at %.1f ps is driven by a port; left as it is" $name $worst]
        continue
    }
    dict set drivers [get_full_name $driver] $driver
    dict set driven [get_full_name $driver] $name 1
    puts [format "clock resize: %s at %.1f ps, driver %s (%s)" $name $worst [get_full_name $driver] \
        [get_name [$driver liberty_cell]]]
}
puts "clock resize: [dict size $drivers] drivers with a net over $clock_target ps"
if {[info exists ::env(ULTX_CLOCK_CHECK_ONLY)]} {
    set status [open $build/reports/5_2_clock_round$round.status w]
    puts $status checked
    close $status
    exit
}

# A driver that no size brings within the target is copied instead, if
# it is a buffer with more than one load: its loads are cut in two at the
# widest gap along the longer side of their box, and the group farther
# from the buffer goes to a copy fed from the buffer's own input net. The
# copy stands by the pin of that net nearest the group, so the input net
# barely grows, and the tree keeps its depth. In run R25 the port skew
# step had moved four buffers 60 to 90 um west of the buffer that now
# fed them, onto a net with three loads as far east: 191 um of wire and
# 76 ps at its far loads.
proc db_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc copy_plan {name} {
    global block
    set buffer [$block findInst $name]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return {}
    }
    set loads {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list {*}[db_centre [$iterm getInst]] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] < 2} {
        return {}
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set cut 0
    set widest -1
    for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
        set gap [expr {[lindex $sorted $index+1 $axis] - [lindex $sorted $index $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    lassign [db_centre $buffer] bx by
    set far {}
    set far_distance -1
    foreach group [list [lrange $sorted 0 $cut] [lrange $sorted $cut+1 end]] {
        set nearest 1e30
        foreach load $group {
            set nearest [expr {min($nearest, abs([lindex $load 0] - $bx) + abs([lindex $load 1] - $by))}]
        }
        if {$nearest > $far_distance} {
            set far_distance $nearest
            set far $group
        }
    }
    set fx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}]
    set fy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set anchor {}
    set anchor_distance 1e30
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        lassign [db_centre [$iterm getInst]] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $anchor_distance} {
            set anchor_distance $distance
            set anchor [list $x $y]
        }
    }
    lassign $anchor ax ay
    return [list [lmap load $far {lindex $load 2}] [expr {$ax - [[$buffer getMaster] getWidth] / 2}] $ay]
}

# Each driver's smallest larger cell that brings its net within the
# target, else a copy, else the size that comes nearest, keeping the
# input's net within its target (or no worse than it was), hold within
# 0.5 ps of the start and setup within 2 ps of it
set plans {}
set copies {}
set left_over 0
dict for {name inst} $drivers {
    set original [$inst liberty_cell]
    set input_before {}
    foreach net [inst_nets $inst] {
        if {![dict exists $driven $name [get_full_name $net]]} {
            dict set input_before [get_full_name $net] [net_slew $net]
        }
    }
    set chosen ""
    set best ""
    set best_slew 1e30
    foreach candidate [larger_cells $original] {
        replace_cell $inst $candidate
        set worst_driven 0.0
        set input_ok 1
        foreach net [inst_nets $inst] {
            set net_name [get_full_name $net]
            set slew [net_slew $net]
            if {[dict exists $driven $name $net_name]} {
                set worst_driven [expr {max($worst_driven, $slew)}]
            } elseif {$slew > max($input_target, [dict get $input_before $net_name])} {
                set input_ok 0
            }
        }
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "clock resize: %s as %s: %.1f ps on its net, inputs %s, setup %.1f, hold %.1f" \
            $name [get_name $candidate] $worst_driven [expr {$input_ok ? "within" : "over"}] $setup $hold]
        if {!$input_ok || $hold < $hold_before - 0.5 || $setup < $setup_before - 2.0} {
            continue
        }
        if {$worst_driven <= $clock_target} {
            set chosen $candidate
            break
        }
        if {$worst_driven < $best_slew} {
            set best_slew $worst_driven
            set best $candidate
        }
    }
    replace_cell $inst $original
    if {$chosen eq ""} {
        set copy [copy_plan $name]
        if {[llength $copy] > 0} {
            lassign $copy loads x y
            puts [format "clock resize: no size brings %s to %.1f ps; a copy takes %d of its loads (%s)" \
                $name $clock_target [llength $loads] [join $loads {, }]]
            lappend copies $name $loads $x $y
            continue
        }
    }
    if {$chosen eq "" && $best ne ""} {
        puts [format "clock resize: no size brings %s to %.1f ps; %s gives %.1f ps" $name $clock_target \
            [get_name $best] $best_slew]
        set chosen $best
    }
    if {$chosen eq ""} {
        puts "clock resize: no larger size helps $name; left as it is"
        incr left_over
        continue
    }
    lappend plans $inst $chosen
}

lassign [resize_and_route $plans $copies] sized placed_left
incr left_over $placed_left
set status [open $build/reports/5_2_clock_round$round.status w]
if {[dict size $drivers] == 0} {
    puts $status clean
} elseif {$sized == 0} {
    puts $status stuck
} else {
    set markers 0
    set report [open $build/reports/5_2_clock_drc_round$round.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
    write_db $::env(ULTX_CLOCK_OUT)
    puts $status "sized $sized markers $markers"
}
close $status
puts "clock resize: $sized drivers sized or copied, $left_over left"
