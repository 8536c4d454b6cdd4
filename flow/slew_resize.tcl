# Slew ECO on the routed database: after the SLVT stage, the driver of
# each net with a pin over the limit (75 ps) at the slow corner is sized
# up to the smallest cell of its function and flavour that brings every
# pin of the net within the target, placed at the nearest spot where its
# wider footprint fits (its own row or up to three rows away), and only
# the nets on its pins are routed again. In R16b the SLVT stage left 4
# pins over 75 ps, each driver already SLVT: a BUFx2 repeater before a
# port output buffer (77.8 ps) and one selector net with three loads (75.2
# to 75.5 ps). The repair with new cells on the whole route (flow/eco.tcl)
# touched 5,543 nets of R13 and its route began like a fresh one, so this
# stage touches only the sized drivers' nets.
#
# The stage runs in rounds (flow/flow.mk), each a session of its own that
# reads the previous round's database and its fresh extraction: in R17 one
# sized buffer's input net, routed again, read 93.4 ps against the 66.9 ps
# judged on its old wires, and nets beside the new wires rose past the
# limit, so only a fresh extraction judges a round. Round 1 reads the SLVT
# stage's database and route.spef and writes 5_5_resize.odb; a later round
# takes its files from ULTX_RESIZE_DB, ULTX_RESIZE_SPEF and ULTX_RESIZE_OUT.
# Each round writes reports/5_5_resize_round<N>.status: "clean" when no
# pin is over the limit (the database is then written unchanged), "sized
# <count>" when cells were sized and their nets routed again, "stuck" when
# pins are over the limit and no driver could be sized.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

set round 1
set source_db $build/5_4_vt.odb
set source_spef $build/route.spef
set target_db $build/5_5_resize.odb
if {[info exists ::env(ULTX_RESIZE_ROUND)]} {
    set round $::env(ULTX_RESIZE_ROUND)
    set source_db $::env(ULTX_RESIZE_DB)
    set source_spef $::env(ULTX_RESIZE_SPEF)
    set target_db $::env(ULTX_RESIZE_OUT)
}
puts "slew resize: round $round reads $source_db and $source_spef"
read_db $source_db
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
read_spef -corner slow $source_spef
read_spef -corner fast $source_spef
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Sign-off's slew equals this session's on an unchanged net (R16b:
# 77.78 ps at output393/A in both), so only nets over the limit are
# taken; 192 pins of R16b lie between 72 and 75 ps. A sized driver's own
# net is brought to slew_target, which leaves 3 ps for its new route, and
# the nets on its inputs, routed again as well and loaded by the larger
# input, may reach input_target.
set slew_limit 75.0
set slew_target 72.0
set input_target 74.0

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
# Worst slew over the pins of a net, in ps
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [pin_slew $pin])}]
    }
    return $worst
}
# The signal nets on an instance's pins
proc inst_nets {inst} {
    set nets {}
    foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [lsearch -exact {VDD VSS} [get_full_name $net]] < 0} {
            lappend nets $net
        }
    }
    return $nets
}
# Larger cells of the same function and flavour, by the naming of the
# library (BUFx2 then BUFx3, BUFx4, BUFx4f, ...), smallest footprint first
proc larger_cells {cell} {
    global db
    set name [get_name $cell]
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive fast flavour]} {
        return {}
    }
    set width [[$db findMaster $name] getWidth]
    set found {}
    foreach candidate [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
        set candidate_name [get_name $candidate]
        if {![regexp "^${function}x(\\d+)(f?)_ASAP7_75t_${flavour}\$" $candidate_name -> other_drive]} {
            continue
        }
        set master [$db findMaster $candidate_name]
        # one entry per cell, though each corner's library has it
        if {$master eq "NULL" || $other_drive <= $drive || [lsearch -exact -index 2 $found $candidate_name] >= 0} {
            continue
        }
        lappend found [list [$master getWidth] $other_drive $candidate_name $candidate]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $found]] {lindex $entry 3}]
}

set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "slew resize: setup WNS %.1f ps, hold WNS %.1f ps at the start" $setup_before $hold_before]

# Drivers of signal nets with a pin over the limit, read from the
# timer's slew report; clock nets are the clock stage's
set report $build/reports/5_5_resize_slew_round$round.txt
report_check_types -max_slew -violators -no_line_splits > $report
set drivers {}
set driven {}
set stream [open $report]
foreach line [split [read $stream] "\n"] {
    if {![string match *VIOLATED* $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+([-0-9.e]+)\s+-[0-9.e]+ \(VIOLATED\)} $line -> pin_name slew]} {
        error "slew resize: cannot read the slew report line '$line'"
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "slew resize: no net on $pin_name"
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
        continue
    }
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            set driver [$other instance]
        }
    }
    if {$driver eq ""} {
        error "slew resize: $pin_name at $slew ps has no cell driver"
    }
    dict set drivers [get_full_name $driver] $driver
    dict set driven [get_full_name $driver] [get_full_name $net] 1
    puts [format "slew resize: %s at %s ps, driver %s (%s)" $pin_name $slew \
        [get_full_name $driver] [get_name [$driver liberty_cell]]]
}
close $stream
puts "slew resize: [dict size $drivers] drivers with a net over $slew_limit ps"

# Each driver's smallest larger cell that brings its nets within the
# target and keeps hold within 0.5 ps of the start and setup at or above
# the smaller of its start and 25 ps; chosen one by one on the SPEF
set plans {}
set left_over 0
dict for {name inst} $drivers {
    set original [$inst liberty_cell]
    set chosen ""
    set best ""
    set best_slew 1e30
    foreach candidate [larger_cells $original] {
        replace_cell $inst $candidate
        set worst_driven 0.0
        set worst_input 0.0
        foreach net [inst_nets $inst] {
            if {[dict exists $driven $name [get_full_name $net]]} {
                set worst_driven [expr {max($worst_driven, [net_slew $net])}]
            } else {
                set worst_input [expr {max($worst_input, [net_slew $net])}]
            }
        }
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "slew resize: %s as %s: %.1f ps on its net, %.1f ps on its inputs' nets, setup %.1f, hold %.1f" \
            $name [get_name $candidate] $worst_driven $worst_input $setup $hold]
        if {$worst_input > $input_target || $hold < $hold_before - 0.5 || $setup < min($setup_before, 25.0)} {
            continue
        }
        if {$worst_driven <= $slew_target} {
            set chosen $candidate
            break
        }
        if {$worst_driven < $best_slew} {
            set best_slew $worst_driven
            set best $candidate
        }
    }
    replace_cell $inst $original
    # Where no size reaches the target, the size that comes nearest, if it
    # takes the net under the limit; else the driver is left, reported,
    # for sign-off to judge
    if {$chosen eq "" && $best ne "" && $best_slew <= $slew_limit} {
        puts [format "slew resize: no size brings %s to %.1f ps; %s gives %.1f ps" $name $slew_target \
            [get_name $best] $best_slew]
        set chosen $best
    }
    if {$chosen eq ""} {
        puts "slew resize: no size brings $name under $slew_limit ps; left as it is"
        incr left_over
        continue
    }
    lappend plans $inst $chosen
}

if {[llength $plans] > 0} {
    # Cells by row, to find where each wider cell fits
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_cells {}
    foreach db_inst [$block getInsts] {
        # every cell on the rows, tap cells included
        if {[[$db_inst getMaster] isBlock]} {
            continue
        }
        set box [$db_inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$db_inst getName]]
    }
    set rows {}
    set row_orient {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        dict set row_orient [$box yMin] [$row getOrient]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # The free place nearest the cell for its wider footprint, counted in
    # um across plus um up: on its own row or up to three rows above or
    # below, up to 40 sites (2.16 um) either way. Its own footprint counts
    # as free. In R17 two drivers had no room within 12 sites on their own
    # row, and a trial on R17's result (round 2) found three with no room
    # within 12 sites on the rows beside theirs either: the selectors'
    # rows are nearly full there.
    proc free_place {name x y width} {
        upvar rows rows row_cells row_cells site_width site_width row_height row_height
        set best {}
        set best_distance 1e30
        foreach rows_away {0 1 -1 2 -2 3 -3} {
            set ny [expr {$y + $rows_away * $row_height}]
            if {![dict exists $rows $ny]} {
                continue
            }
            set others {}
            if {[dict exists $row_cells $ny]} {
                foreach other [dict get $row_cells $ny] {
                    if {[lindex $other 2] ne $name} {
                        lappend others $other
                    }
                }
            }
            for {set step -40} {$step <= 40} {incr step} {
                set nx [expr {$x + $step * $site_width}]
                set distance [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$distance >= $best_distance} {
                    continue
                }
                set inside 0
                foreach span [dict get $rows $ny] {
                    if {$nx >= [lindex $span 0] && $nx + $width <= [lindex $span 1]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    continue
                }
                set free 1
                foreach other $others {
                    lassign $other cx0 cx1
                    if {$cx0 < $nx + $width && $cx1 > $nx} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $nx $ny]
                    set best_distance $distance
                }
            }
        }
        return $best
    }

    # A neighbour may be pushed along its row when it is a plain placed
    # cell whose nets are all small signal nets: moving a flop or a cell on
    # a wide net (scan enable, a reset) would take a clock net's or a wide
    # net's wires
    proc movable {inst} {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 32} {
                return 0
            }
        }
        return 1
    }

    # Room in place: the wider cell keeps its left edge, or grows to the
    # left, or both, and the cells in its way on its own row are pushed
    # along into the nearest gaps. Returns {new x, pushes {name x}} with
    # the fewest pushed cells (then the shortest total push), eight at
    # most, or {} where no split fits. Tap cells and unmovable cells stay.
    proc push_place {name x y width new_width} {
        upvar rows rows row_cells row_cells site_width site_width block block
        set extra [expr {$new_width - $width}]
        set span {}
        foreach candidate [dict get $rows $y] {
            if {$x >= [lindex $candidate 0] && $x + $width <= [lindex $candidate 1]} {
                set span $candidate
            }
        }
        if {$span eq ""} {
            return {}
        }
        set left {}
        set right {}
        foreach other [dict get $row_cells $y] {
            lassign $other cx0 cx1 cname
            if {$cname eq $name} {
                continue
            }
            if {$cx1 <= $x} {
                lappend left $other
            } elseif {$cx0 >= $x + $width} {
                lappend right $other
            } else {
                return {}
            }
        }
        set left [lsort -integer -decreasing -index 0 $left]
        set right [lsort -integer -index 0 $right]
        set best {}
        set best_cost {1e30 1e30}
        for {set grow_left 0} {$grow_left <= $extra} {incr grow_left $site_width} {
            set grow_right [expr {$extra - $grow_left}]
            set pushes {}
            set shifted 0
            set fits 1
            # rightwards from the new right edge
            set edge [expr {$x + $width + $grow_right}]
            foreach other $right {
                lassign $other cx0 cx1 cname
                if {$cx0 >= $edge} {
                    break
                }
                set shift [expr {$edge - $cx0}]
                if {![movable [$block findInst $cname]]} {
                    set fits 0
                    break
                }
                lappend pushes $cname [expr {$cx0 + $shift}]
                incr shifted $shift
                set edge [expr {$cx1 + $shift}]
            }
            if {$edge > [lindex $span 1]} {
                set fits 0
            }
            # leftwards from the new left edge
            set edge [expr {$x - $grow_left}]
            foreach other $left {
                if {!$fits} {
                    break
                }
                lassign $other cx0 cx1 cname
                if {$cx1 <= $edge} {
                    break
                }
                set shift [expr {$cx1 - $edge}]
                if {![movable [$block findInst $cname]]} {
                    set fits 0
                    break
                }
                lappend pushes $cname [expr {$cx0 - $shift}]
                incr shifted $shift
                set edge [expr {$cx0 - $shift}]
            }
            if {$edge < [lindex $span 0]} {
                set fits 0
            }
            if {!$fits || [llength $pushes] / 2 > 8} {
                continue
            }
            set cost [list [expr {[llength $pushes] / 2}] $shifted]
            if {[lindex $cost 0] < [lindex $best_cost 0] ||
                ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
                set best [list [expr {$x - $grow_left}] $pushes]
                set best_cost $cost
            }
        }
        return $best
    }

    global_route -start_incremental
    set touched {}
    set sized 0
    foreach {inst cell} $plans {
        set db_inst [sta::sta_to_db_inst $inst]
        set name [$db_inst getName]
        set box [$db_inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set width [$box getDX]
        set width_new [[$db findMaster [get_name $cell]] getWidth]
        # Room in place, by pushing neighbours along the row; else the
        # nearest place where the wider cell covers no other cell
        set pushes {}
        set place [push_place $name $x $y $width $width_new]
        if {[llength $place] > 0} {
            lassign $place nx pushes
            set ny $y
        } else {
            set place [free_place $name $x $y $width_new]
            if {[llength $place] == 0} {
                puts "slew resize: no room in place or within 40 sites and 3 rows for $name as [get_name $cell]; left as it is"
                incr left_over
                continue
            }
            lassign $place nx ny
        }
        set before [get_name [$inst liberty_cell]]
        replace_cell $inst $cell
        $db_inst setLocation $nx $ny
        if {$ny != $y} {
            $db_inst setOrient [dict get $row_orient $ny]
        }
        # the row lists follow the moves, so a later cell sees them
        set moved [dict create $name [list $nx [expr {$nx + $width_new}] $ny]]
        foreach {pushed px} $pushes {
            set pushed_inst [$block findInst $pushed]
            set pushed_box [$pushed_inst getBBox]
            set pushed_from [$pushed_box xMin]
            set pushed_width [$pushed_box getDX]
            $pushed_inst setLocation $px $y
            dict set moved $pushed [list $px [expr {$px + $pushed_width}] $y]
            puts [format "slew resize: %s pushed %.3f um along its row" $pushed \
                [expr {($px - $pushed_from) / double($dbu)}]]
            foreach iterm [$pushed_inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
        foreach row_y [lsort -unique [list $y $ny]] {
            set cells {}
            foreach other [dict get $row_cells $row_y] {
                if {![dict exists $moved [lindex $other 2]]} {
                    lappend cells $other
                }
            }
            dict set row_cells $row_y $cells
        }
        dict for {moved_name moved_place} $moved {
            lassign $moved_place mx0 mx1 my
            dict lappend row_cells $my [list $mx0 $mx1 $moved_name]
        }
        incr sized
        puts [format "slew resize: %s %s to %s, moved %.3f um across, %.3f um up, %d neighbours pushed" $name $before \
            [get_name $cell] [expr {($nx - $x) / double($dbu)}] [expr {($ny - $y) / double($dbu)}] [expr {[llength $pushes] / 2}]]
        foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    # Pins on which the fix stage's router, the trunk reroute rounds' or an
    # earlier attempt or round here found no access point (DRT-1231) have their nets routed again
    # too: R17's fix listed a scan enable pin, and this stage's router, in
    # a fresh session, stopped on the same pin.
    set access_file $build/reports/5_5_resize_access_round$round.txt
    foreach listed [concat [list $build/reports/5_2_fixed_access.txt] \
            [lsort [glob -nocomplain $build/reports/5_2_trunks_access_round*.txt]] \
            [lsort [glob -nocomplain $build/reports/5_5_resize_access_round*.txt]]] {
        if {![file exists $listed]} {
            continue
        }
        set stream [open $listed]
        foreach pin [split [string trim [read $stream]] \n] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "slew resize: no instance for $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            dict set touched [$net getName] $net
            puts "slew resize: [$net getName] routed again for $pin"
        }
        close $stream
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "slew resize: $sized cells sized up, [dict size $touched] nets routed again, $left_over drivers left"
    global_route -end_incremental
}
if {[llength $plans] > 0 && $sized > 0} {
    set_routing_layers -signal M2-M7 -clock M5-M7
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -or_seed 42 \
            -droute_end_iter 20 \
            -output_drc $build/reports/5_5_resize_drc_round$round.rpt \
            -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] > 0} {
            set stream [open $access_file a]
            foreach {match pin} $pins {
                puts $stream $pin
            }
            close $stream
        }
        error "slew resize: $message"
    }
    set left 0
    set source [open $build/reports/5_5_resize_drc_round$round.rpt]
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr left
        }
    }
    close $source
    puts "slew resize: $left markers left"
    utl::teeStringBegin
    check_placement -verbose
    set placement_log [utl::teeStringEnd]
    if {[regexp -line {(ERROR|WARNING).*$} $placement_log problem]} {
        error "slew resize: $problem"
    }
}

write_db $target_db
set status [open $build/reports/5_5_resize_round$round.status w]
if {[dict size $drivers] == 0} {
    puts $status clean
} elseif {[llength $plans] > 0 && $sized > 0} {
    puts $status "sized $sized"
} else {
    puts $status stuck
}
close $status
