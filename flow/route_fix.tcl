# Marker ECO on the detailed route: where the router's last report still
# has markers, the cell whose pin lies nearest each marker moves a few
# sites along its row, every other cell stays where it is, the moved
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
    # For each marker, the movable cell with the pin nearest its centre
    set chosen {}
    foreach marker $markers {
        lassign $marker mx my marker_nets
        set best ""
        set best_distance 1e30
        foreach net $marker_nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
                    continue
                }
                set box [$iterm getBBox]
                set dx [expr {max(0, max([$box xMin] - $mx, $mx - [$box xMax]))}]
                set dy [expr {max(0, max([$box yMin] - $my, $my - [$box yMax]))}]
                if {$dx + $dy < $best_distance} {
                    set best_distance [expr {$dx + $dy}]
                    set best $inst
                }
            }
        }
        if {$best eq ""} {
            error "route fix: no movable cell at the marker at [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]"
        }
        dict set chosen [$best getName] $best
    }

    # Cells by row, to find a free place beside each chosen cell
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }

    global_route -start_incremental
    set touched {}
    dict for {name inst} $chosen {
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set x [$box xMin]
        set y [$box yMin]
        set moved 0
        # Nearest shift of 3 to 12 sites, right first, that stays in a row
        # and on no other cell
        foreach step {3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12} {
            set nx [expr {$x + $step * $site_width}]
            set inside 0
            foreach span [dict get $rows $y] {
                if {$nx >= [lindex $span 0] && $nx + $width <= [lindex $span 1]} {
                    set inside 1
                }
            }
            if {!$inside} {
                continue
            }
            set free 1
            foreach cell [dict get $row_cells $y] {
                lassign $cell cx0 cx1 cname
                if {$cname ne $name && $cx0 < $nx + $width && $cx1 > $nx} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setLocation $nx $y
                set moved 1
                puts "route fix: $name moved [expr {$step * $site_width / double($dbu)}] um"
                # the row list follows the move, so a later cell sees it
                set cells {}
                foreach cell [dict get $row_cells $y] {
                    if {[lindex $cell 2] eq $name} {
                        lappend cells [list $nx [expr {$nx + $width}] $name]
                    } else {
                        lappend cells $cell
                    }
                }
                dict set row_cells $y $cells
                break
            }
        }
        if {!$moved} {
            error "route fix: no free place within 12 sites for $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route fix: [dict size $chosen] cells moved, [dict size $touched] nets routed again"
    global_route -end_incremental

    set_routing_layers -signal M2-M7 -clock M5-M7
    detailed_route \
        -or_seed 42 \
        -droute_end_iter 20 \
        -output_drc $build/reports/5_2_fixed_drc.rpt \
        -verbose 1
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
