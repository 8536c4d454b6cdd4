# Cell sizing shared by the clock slew stage (flow/clock_resize.tcl) and
# the slew ECO (flow/slew_resize.tcl). The caller sets stage (the log's
# prefix), stage_reports (the reports' prefix), round, build, block, db
# and dbu.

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

# Sizes each planned instance (a list of instance and larger cell), and
# adds each planned copy of a clock buffer (a list of the buffer's name,
# the loads the copy takes and the place it should stand), finds them
# room, and routes the touched nets again. Returns the number of cells
# sized or added and the number left as they were.
proc resize_and_route {plans {copies {}}} {
    global block db dbu build round stage stage_reports
    set sized 0
    set left_over 0
    if {[llength $plans] > 0 || [llength $copies] > 0} {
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

        # Copies of clock buffers: fed from the buffer's own input net,
        # driving the loads they take on a net of their own with the
        # buffer's rule
        set copy_index 0
        foreach {name loads x y} $copies {
            set original [$block findInst $name]
            set master [$original getMaster]
            set copy_name clock_copy_${round}_$copy_index
            incr copy_index
            # on the nearest row, on its sites
            set row_y ""
            dict for {candidate spans} $rows {
                if {$row_y eq "" || abs($candidate + $row_height / 2 - $y) < abs($row_y + $row_height / 2 - $y)} {
                    set row_y $candidate
                }
            }
            set row_x [lindex [dict get $rows $row_y] 0 0]
            set x [expr {$row_x + round(($x - $row_x) / double($site_width)) * $site_width}]
            set place [free_place $copy_name $x $row_y [$master getWidth]]
            if {[llength $place] == 0} {
                puts "$stage: no room for a copy of $name near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]); left as it is"
                incr left_over
                continue
            }
            lassign $place nx ny
            set input_net [[$original findITerm A] getNet]
            set output_net [[$original findITerm Y] getNet]
            set copy [odb::dbInst_create $block $master $copy_name]
            $copy setOrient [dict get $row_orient $ny]
            $copy setLocation $nx $ny
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block ${copy_name}_net]
            $copy_net setSigType CLOCK
            if {[$output_net getNonDefaultRule] ne "NULL"} {
                $copy_net setNonDefaultRule [$output_net getNonDefaultRule]
            }
            [$copy findITerm A] connect $input_net
            [$copy findITerm Y] connect $copy_net
            foreach load $loads {
                set split [string last / $load]
                set iterm [[$block findInst [string range $load 0 [expr {$split - 1}]]] findITerm \
                    [string range $load [expr {$split + 1}] end]]
                $iterm disconnect
                $iterm connect $copy_net
            }
            dict lappend row_cells $ny [list $nx [expr {$nx + [$master getWidth]}] $copy_name]
            foreach net [list $input_net $output_net $copy_net] {
                dict set touched [$net getName] $net
            }
            incr sized
            puts [format "$stage: %s copied as %s at (%.3f, %.3f), %d loads moved to %s" $name $copy_name \
                [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}] [llength $loads] [$copy_net getName]]
        }
        if {$copy_index > 0} {
            global_connect
        }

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
                    puts "$stage: no room in place or within 40 sites and 3 rows for $name as [get_name $cell]; left as it is"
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
                puts [format "$stage: %s pushed %.3f um along its row" $pushed \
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
            puts [format "$stage: %s %s to %s, moved %.3f um across, %.3f um up, %d neighbours pushed" $name $before \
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
        set access_file $build/reports/${stage_reports}_access_round$round.txt
        foreach listed [concat [list $build/reports/5_2_fixed_access.txt] \
                [lsort [glob -nocomplain $build/reports/5_2_trunks_access_round*.txt]] \
                [lsort [glob -nocomplain $build/reports/5_2_clock_access_round*.txt]] \
                [lsort [glob -nocomplain $build/reports/5_5_resize_access_round*.txt]]] {
            if {![file exists $listed]} {
                continue
            }
            set stream [open $listed]
            foreach pin [split [string trim [read $stream]] \n] {
                set split [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                if {$inst eq "NULL"} {
                    error "$stage: no instance for $pin"
                }
                set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
                dict set touched [$net getName] $net
                puts "$stage: [$net getName] routed again for $pin"
            }
            close $stream
        }
        dict for {name net} $touched {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "$stage: $sized cells sized up, [dict size $touched] nets routed again, $left_over drivers left"
        global_route -end_incremental
    }
    if {$sized > 0} {
        set_routing_layers -signal M2-M7 -clock M5-M7
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -or_seed 42 \
                -droute_end_iter 20 \
                -output_drc $build/reports/${stage_reports}_drc_round$round.rpt \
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
            error "$stage: $message"
        }
        set left 0
        set source [open $build/reports/${stage_reports}_drc_round$round.rpt]
        while {[gets $source line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr left
            }
        }
        close $source
        puts "$stage: $left markers left"
        utl::teeStringBegin
        check_placement -verbose
        set placement_log [utl::teeStringEnd]
        if {[regexp -line {(ERROR|WARNING).*$} $placement_log problem]} {
            error "$stage: $problem"
        }
    }
    return [list $sized $left_over]
}
