# Marker ECO on the detailed route: where the router's last report still
# has markers, the cell whose pin lies nearest each marker moves a few
# sites along its row, or to the row above or below where its own row has
# no room, every other cell stays where it is, the moved
# cells' nets lose their wires and are routed again. In R16 the same three
# shorts (two between selector nets on M2, one against a VDD via on M3)
# came back at the same places through both of the route's rounds, which
# take only the named nets' wires: the pins' access was the cause, not the
# wires. Writes 5_2_fixed.odb, a copy of the route when no marker is left.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The route's last marker report: its main passes' report or a round's,
# whichever the route wrote last
set reports [glob -nocomplain $build/reports/5_2_route_drc.rpt $build/reports/5_2_route_drc_round*.rpt]
if {[llength $reports] == 0} {
    error "route fix: no marker report of the detailed route"
}
set last [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
puts "route fix: reading $last"

# Markers: {x y nets}, centre in dbu, signal nets named
set markers {}
set source [open $last]
set nets {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
        set nets {}
        foreach token [regexp -all -inline {net:\S+} $line] {
            set name [string range $token 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "route fix: marker net $name not found"
            }
            if {![$net isSpecial]} {
                lappend nets $net
            }
        }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend markers [list [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}] $nets]
    } elseif {[string match "violation type:*" $line]} {
        set nets {}
    }
}
close $source
puts "route fix: [llength $markers] markers"

if {[llength $markers] > 0} {
    # A cell on a wide net (scan enable, a clock leaf, a reset) stays: its
    # move would take the whole net's wires, and in R17 the new route of
    # scan_en, with its thousands of pins, stopped on pins far away that
    # had no access point (DRT-1231).
    proc on_small_nets {inst} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] > 32} {
                return 0
            }
        }
        return 1
    }

    # For each marker, the movable cells on its nets, nearest pin first
    set marker_cells {}
    foreach marker $markers {
        lassign $marker mx my marker_nets
        set ranked {}
        foreach net $marker_nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE" || ![on_small_nets $inst]} {
                    continue
                }
                set box [$iterm getBBox]
                set dx [expr {max(0, max([$box xMin] - $mx, $mx - [$box xMax]))}]
                set dy [expr {max(0, max([$box yMin] - $my, $my - [$box yMax]))}]
                lappend ranked [list [expr {$dx + $dy}] [$inst getName] $inst]
            }
        }
        if {[llength $ranked] == 0} {
            puts "route fix: no cell on small nets at the marker at [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]; it is left to the router"
            continue
        }
        lappend marker_cells [lsort -integer -index 0 $ranked]
    }

    # Cells by row, to find a free place beside each chosen cell
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_cells {}
    foreach inst [$block getInsts] {
        # every cell on the rows, tap cells included
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set rows {}
    set row_orient {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        dict set row_orient [$box yMin] [$row getOrient]
    }

    # A free place for a cell of the given width: its own row first, 3 to
    # 12 sites away, right first, then the rows above and below it
    proc free_place {name x y width} {
        upvar rows rows row_cells row_cells site_width site_width row_height row_height
        foreach dy [list 0 $row_height -$row_height] {
            set ny [expr {$y + $dy}]
            if {![dict exists $rows $ny]} {
                continue
            }
            if {$dy == 0} {
                set steps {3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12}
            } else {
                set steps {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10 12 -12}
            }
            foreach step $steps {
                set nx [expr {$x + $step * $site_width}]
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
                if {[dict exists $row_cells $ny]} {
                    foreach cell [dict get $row_cells $ny] {
                        lassign $cell cx0 cx1 cname
                        if {$cname ne $name && $cx0 < $nx + $width && $cx1 > $nx} {
                            set free 0
                            break
                        }
                    }
                }
                if {$free} {
                    return [list $nx $ny]
                }
            }
        }
        return {}
    }

    # Each marker moves its nearest cell that has room; a cell that has
    # none stays and the next is tried. R17 stopped here on a selector cell
    # with no free place within 12 sites on its own row.
    global_route -start_incremental
    set touched {}
    set chosen {}
    foreach ranked $marker_cells {
        set moved 0
        foreach entry $ranked {
            lassign $entry distance name inst
            if {[dict exists $chosen $name]} {
                set moved 1
                break
            }
            set box [$inst getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set x [$box xMin]
            set y [$box yMin]
            set place [free_place $name $x $y $width]
            if {[llength $place] == 0} {
                puts "route fix: no free place near $name, trying the next cell"
                continue
            }
            lassign $place nx ny
            $inst setLocation $nx $ny
            if {$ny != $y} {
                $inst setOrient [dict get $row_orient $ny]
            }
            dict set chosen $name $inst
            set moved 1
            puts [format "route fix: %s moved %.3f um across, %.3f um up" $name \
                [expr {($nx - $x) / double($dbu)}] [expr {($ny - $y) / double($dbu)}]]
            # the row lists follow the move, so a later cell sees it
            set cells {}
            foreach cell [dict get $row_cells $y] {
                if {[lindex $cell 2] ne $name} {
                    lappend cells $cell
                }
            }
            dict set row_cells $y $cells
            dict lappend row_cells $ny [list $nx [expr {$nx + $width}] $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
            break
        }
        if {!$moved} {
            puts "route fix: no cell of a marker could move; it is left to the router"
        }
    }
    # Nets of pins on which an earlier attempt's router found no access
    # point (DRT-1231) are routed again too. R17's fix stopped so on the
    # scan enable pins of two flops far from every moved cell, on nets of 8
    # and 10 pins that no move touched. A second call of the router in the
    # same session, after the error, found hundreds of markers it could not
    # clear, so each attempt is a session of its own (flow/flow.mk).
    set access_file $build/reports/5_2_fixed_access.txt
    if {[file exists $access_file]} {
        set stream [open $access_file]
        foreach pin [split [string trim [read $stream]] \n] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "route fix: no instance for $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            dict set touched [$net getName] $net
            puts "route fix: [$net getName] routed again for $pin"
        }
        close $stream
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route fix: [dict size $chosen] cells moved, [dict size $touched] nets routed again"
    global_route -end_incremental

    set_routing_layers -signal M2-M7 -clock M5-M7
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -or_seed 42 \
            -droute_end_iter 20 \
            -output_drc $build/reports/5_2_fixed_drc.rpt \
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
        error "route fix: $message"
    }
    set left 0
    set source [open $build/reports/5_2_fixed_drc.rpt]
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr left
        }
    }
    close $source
    puts "route fix: $left markers left"
    utl::teeStringBegin
    check_placement -verbose
    set placement_log [utl::teeStringEnd]
    if {[regexp -line {(ERROR|WARNING).*$} $placement_log problem]} {
        error "route fix: $problem"
    }
}

write_db $build/5_2_fixed.odb
