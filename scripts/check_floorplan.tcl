# ULTX floorplan check on a placed database (ULTX_PLACED)

# A miss listed in signoff/pending is reported open and does not fail the
# check. A listed item that passes says so, since its row can then go.
set listed {}
set pending_file [file join [file dirname [file normalize [info script]]] .. signoff pending]
if {![file readable $pending_file]} {
    puts "FAIL pending               cannot read $pending_file"
    exit 1
}
set file [open $pending_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
        dict set listed $key 1
    }
}
close $file

set results {}
proc report {name pass detail} {
    global results listed
    if {![dict exists $listed $name]} {
        set state [expr {$pass ? "PASS" : "FAIL"}]
    } elseif {$pass} {
        set state PASS
        append detail " (passes, but is listed in signoff/pending)"
    } else {
        set state OPEN
        set pass open
    }
    lappend results $pass
    puts [format "%-4s %-22s %s" $state $name $detail]
}

# Boxes as {x0 y0 x1 y1} lists in database units
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc area {box} {
    lassign $box x0 y0 x1 y1
    expr {double($x1 - $x0) * ($y1 - $y0)}
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * double(max(0, min($ay1, $by1) - max($ay0, $by0)))}
}

read_db $::env(ULTX_PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core [corners [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {($core_x1 - $core_x0) / $dbu}]
set core_height [expr {($core_y1 - $core_y0) / $dbu}]

# Keep-out: a hard blockage at the north-east corner, a quarter of the
# core wide and a third high, with routing blocked on M1 to M4
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [corners [$blockage getBBox]]
    }
}
if {$keepout eq ""} {
    report keepout_blockage 0 "no hard placement blockage"
    set keepout {0 0 0 0}
} else {
    lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
    set width [expr {($core_x1 - $keepout_x0) / $dbu}]
    set height [expr {($core_y1 - $keepout_y0) / $dbu}]
    set corner [expr {$keepout_x1 >= $core_x1 && $keepout_y1 >= $core_y1}]
    set pass [expr {$corner && abs($width - $core_width / 4) < 0.06 && abs($height - $core_height / 3) < 0.28}]
    report keepout_blockage $pass [format "%.2f x %.2f um at the north-east corner, core %.2f x %.2f um" $width $height $core_width $core_height]
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [overlap [corners [$obstruction getBBox]] $keepout] >= [area $keepout] * 0.999} {
        lappend blocked [$layer getName]
    }
}
set missing [lmap layer {M1 M2 M3 M4} {expr {$layer in $blocked ? [continue] : $layer}}]
report keepout_routing [expr {[llength $missing] == 0}] "blocked on [lsort $blocked][expr {[llength $missing] ? ", missing $missing" : ""}]"
set intruders 0
foreach inst [$block getInsts] {
    if {[overlap [corners [$inst getBBox]] $keepout] > 0} {
        incr intruders
        puts "     inside the keep-out: [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[overlap [corners [$row getBBox]] $keepout] > 0} {
        incr intruders
    }
}
report keepout_empty [expr {$intruders == 0}] "$intruders cells or rows inside"

# Utilization at the floorplan over the free area: the core less the
# keep-out, the macros and the parts of their 2 um halos inside the core
set halo [expr {2.0 * $dbu}]
set macro_area 0.0
set halo_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        lassign [corners [$inst getBBox]] x0 y0 x1 y1
        set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        set grown [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        set halo_area [expr {$halo_area + ([overlap $grown $core] - ($x1 - $x0) * ($y1 - $y0)) / $dbu / $dbu}]
    }
}
set free [expr {([area $core] - [overlap $core $keepout]) / $dbu / $dbu - $macro_area - $halo_area}]
set property [odb::dbDoubleProperty_find $block ultx_floorplan_cell_area]
if {$property eq "NULL"} {
    report utilization 0 "the floorplan left no cell area"
} else {
    set utilization [expr {100.0 * [$property getValue] / $free}]
    report utilization [expr {abs($utilization - 48.0) <= 0.5}] [format "%.1f%% of %.0f um2 free at the floorplan (target 48%%)" $utilization $free]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set placed_area [expr {$placed_area + [area [corners [$inst getBBox]]] / $dbu / $dbu}]
    }
}
puts [format "     placed cells, taps and buffers take %.1f%% of the free area" [expr {100.0 * $placed_area / $free}]]

# Pin sides
set sides {}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
        continue
    }
    lassign [corners [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x0 <= $die_x0} {
        set side west
    } elseif {$x1 >= $die_x1} {
        set side east
    } elseif {$y1 >= $die_y1} {
        set side north
    } elseif {$y0 <= $die_y0} {
        set side south
    } else {
        set side inside
    }
    switch -glob -- $name {
        pkt_* - sch_* - core_rst_n {
            set wanted [expr {$side eq "west"}]
        }
        ifft_* - out_clk - out_rst_n {
            set wanted [expr {$side eq "east" && $y < [lindex $keepout 1]}]
        }
        core_clk - stat_* - scan_* {
            set wanted [expr {$side eq "north" && $x < [lindex $keepout 0]}]
        }
        default {
            set wanted 0
        }
    }
    if {!$wanted} {
        lappend misplaced "$name ($side)"
    }
}
report pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 5]" : "packet and stream west, IFFT east below the keep-out, clock, status and scan north"}]

# Macros: nine, fixed, inside the core and clear of each other's halos,
# south band for the 256x128 and north-west corner for the others, each
# with its pin edge facing logic
set problems {}
if {[llength $macros] != 9} {
    lappend problems "[llength $macros] macros"
}
set channel [expr {8.0 * $dbu}]
foreach inst $macros {
    set name [$inst getName]
    set box [corners [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name not fixed"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend problems "$name outside the core"
    }
    if {[overlap $box $keepout] > 0} {
        lappend problems "$name in the keep-out"
    }
    foreach other $macros {
        lassign [corners [$other getBBox]] ox0 oy0 ox1 oy1
        if {$other ne $inst && $x0 - $halo < $ox1 && $ox0 < $x1 + $halo && $y0 - $halo < $oy1 && $oy0 < $y1 + $halo} {
            lappend problems "$name within the halo of [$other getName]"
        }
    }
    if {$master eq "fakeram_256x128"} {
        if {$y0 - $core_y0 > $halo} {
            lappend problems "$name not in the south band"
        }
    } elseif {$y1 < $core_y1 - $halo || $x1 > ($core_x0 + $core_x1) / 2} {
        lappend problems "$name not in the north-west corner"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend problems "$name turned [$inst getOrient], pins off the M4 tracks"
        continue
    }
    # pin edge from the clock pin, then the room in front of it
    lassign [corners [[$inst findITerm clk] getBBox]] px0 py0 px1 py1
    if {$px0 + $px1 < $x0 + $x1} {
        set front [list [expr {$x0 - $channel}] $y0 $x0 $y1]
        set room [expr {$x0 - $core_x0}]
    } else {
        set front [list $x1 $y0 [expr {$x1 + $channel}] $y1]
        set room [expr {$core_x1 - $x1}]
    }
    if {$room < $channel} {
        lappend problems "$name faces the core edge"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [corners [$other getBBox]] $front] > 0} {
            lappend problems "$name faces [$other getName]"
        }
    }
}
report macros [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "nine fixed, clear, banded and facing their logic"}]

# Layers: signal pins and wires on M1 to M7, supply pins on M9 and the
# grid's top straps on M8 and M9
set top_signal [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {VDD VSS}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set above 0
    while {!$above && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                set above 1
                break
            }
        }
    }
    if {$above} {
        lappend high [$net getName]
    }
}
report signal_layers [expr {[llength $high] == 0}] [expr {[llength $high] ? "above M7: [lrange $high 0 5]" : "pins and wires on M7 or below"}]
set supply_pins {}
set strap_layers {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach pin_box [$bpin getBoxes] {
            lappend supply_pins [[$pin_box getTechLayer] getName]
        }
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                lappend strap_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
set strap_layers [lsort -unique $strap_layers]
report supply_layers [expr {$supply_pins eq "M9" && "M8" in $strap_layers && "M9" in $strap_layers}] "supply pins on $supply_pins, straps on $strap_layers"

# The flow's own routing settings
set settings {}
foreach script [glob [file dirname [file normalize [info script]]]/../flow/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
            lappend settings $arguments
        }
    }
    close $file
}
set pass [expr {[llength $settings] > 0}]
foreach arguments $settings {
    if {![regexp -- {-signal M[12]-M7\M} $arguments] || ![regexp -- {-clock M5-M7\M} $arguments]} {
        set pass 0
    }
}
report flow_layers $pass "set_routing_layers: [lsort -unique $settings]"

# Unit regions
# The placer is given no regions, so this is where a unit that has left
# its region shows. A unit is a top-level instance or a path below one, and
# a cell belongs to the unit whose path is the longest prefix of its name.
# At least 80% of a unit's cell area must lie inside its own region's
# boxes. The planned density, from the synthesized cells, keeps a region
# sized for its logic, and the placed density, over every cell inside,
# guards routing. A region whose boxes are shared with other regions is
# judged on membership alone.
set regions {}
foreach name [lsort [lmap property [odb::dbProperty_getProperties $block] {$property getName}]] {
    if {[string match ultx_region_* $name]} {
        lappend regions [string range $name 12 end] [[odb::dbStringProperty_find $block $name] getValue]
    }
}
if {![llength $regions]} {
    report regions 0 "the floorplan recorded no unit regions"
}
set paths {}
foreach {region plan} $regions {
    foreach unit [lindex $plan 0] {
        lappend paths [list $unit $region]
    }
}
set paths [lsort -decreasing -command {apply {{a b} {expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}}}} $paths]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    set owner ""
    foreach entry $paths {
        if {[string match [lindex $entry 0]/* $name]} {
            set owner [lindex $entry 1]
            break
        }
    }
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend cells [list $owner [expr {($x0 + $x1) / 2 / $dbu}] [expr {($y0 + $y1) / 2 / $dbu}] [expr {($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]]
}
foreach {region plan} $regions {
    lassign $plan units boxes planned_area mode
    set region_area 0.0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set region_area [expr {$region_area + ($bx1 - $bx0) * ($by1 - $by0)}]
    }
    set inside 0.0
    set own 0.0
    set own_inside 0.0
    foreach cell $cells {
        lassign $cell owner x y area
        set member [expr {$owner eq $region}]
        if {$member} {
            set own [expr {$own + $area}]
        }
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                set inside [expr {$inside + $area}]
                if {$member} {
                    set own_inside [expr {$own_inside + $area}]
                }
                break
            }
        }
    }
    set share [expr {$own > 0 ? 100.0 * $own_inside / $own : 0.0}]
    set planned [expr {100.0 * $planned_area / $region_area}]
    set placed [expr {100.0 * $inside / $region_area}]
    # A column held at the minimum width for its rows' taps cannot be
    # smaller, so only the upper density bounds apply to it.
    switch -- $mode {
        shared {
            set pass [expr {$share >= 80.0}]
            set note ", boxes shared, membership only"
        }
        1 {
            set pass [expr {$share >= 80.0 && $planned <= 65.0 && $placed <= 70.0}]
            set note ", at the minimum width, upper bounds only"
        }
        default {
            set pass [expr {$share >= 80.0 && $planned >= 35.0 && $planned <= 65.0 && $placed <= 70.0}]
            set note ""
        }
    }
    report region_$region $pass [format "%.0f%% of %.0f um2 of its cells inside, %.0f um2, planned %.0f%%, placed %.0f%% dense%s" \
        $share $own $region_area $planned $placed $note]
}

# Scan flops: every flop is SDFH but the DFFASRHQN cells of the reset
# synchronizers and the three port handshake flops, and the only latches
# are the chains' lockup latches
set plain {}
set scan 0
set asynchronous 0
set lockups 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[string match DFFASRHQN* $master] && [regexp {_sync/u_(first|second)$|/(pkt_ready|sch_tready|ifft_tvalid)\M} $name]} {
        incr asynchronous
    } elseif {[string match DLL* $master] && [string match scan_lockup_* $name]} {
        incr lockups
    } elseif {[regexp {^DFF|^SDF|^DHL|^DLL} $master]} {
        lappend plain $name
    }
}
report scan_flops [expr {[llength $plain] == 0}] "$scan scan flops, $asynchronous reset synchronizer and handshake flops, $lockups lockup latches, [llength $plain] others[expr {[llength $plain] ? ": [lrange $plain 0 3]" : ""}]"

set failed [llength [lsearch -all $results 0]]
set open [llength [lsearch -all $results open]]
puts "[expr {[llength $results] - $failed - $open}] passed, $open open, $failed failed"
exit [expr {$failed > 0}]
