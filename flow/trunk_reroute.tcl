# One round of the clock trunk reroute (flow/trunk_rounds.sh). The trunks
# that the clock layer check failed lose their wires and are routed again
# with M2 to M4 closed to them outside their pins' via stacks.
#
# Why. The detailed router joins a branch to a pin's via stack on M2 to M4
# where a step on M6 would cost it one more via, and no guide outweighs
# that (trial records "Trunk guides, trunks alone and obstructed lower
# layers" and "Trunks with M2 to M4 closed to them alone"). An obstruction
# holds it, but an obstruction holds every net alike, and the router then
# takes the free tracks between the other nets' wires, or moves those
# wires to make room. So every other routed net is held for the round: its
# wire is copied into special wiring, which the router neither moves nor
# routes, and its guides are set aside. The obstruction then covers M2 to
# M4 over the whole die, and stops only at each trunk's own pin stacks
# (the pieces within the check's 0.5 um of a pin, grown by the spacing
# that the obstruction needs and kept within that allowance) and at a
# window round each pin that has no stack. After the route, the
# obstruction and the special copies go and the held nets get their
# guides back; their own wires were never touched (they are detached
# while the router runs). Where the held route leaves markers,
# flow/trunk_rounds.sh runs the router once more in a session of its own
# (flow/trunk_repair.tcl), free to move any net; a second route in this
# session ran out of memory (trial t29c).
source [file dirname [info script]]/settings.tcl

set round $::env(ULTX_TRUNKS_ROUND)
read_db $::env(ULTX_TRUNKS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set grid [$block getGCellGrid]
lassign [$grid getGridPatternX 0] x0 nx coarse
if {$coarse <= 0} {
    error "trunk reroute: no global-route cells"
}
# the clock layer check's allowance round a pin; a window round a pin
# without a stack stays inside it
set access [expr {round(0.5 * $dbu)}]
set window [expr {round(0.45 * $dbu)}]
# spacing from a stack piece to the obstruction: the obstruction is wide,
# and M4 asks 0.072 um of a wide shape; M2 and M3 ask at most 0.031 um at
# a line end (end-of-line keep-out), with margin
set grow [dict create M2 [expr {round(0.040 * $dbu)}] M3 [expr {round(0.040 * $dbu)}] M4 [expr {round(0.080 * $dbu)}]]

foreach layer [$tech getLayers] {
    set layer_by_id([$layer getId]) $layer
    if {[$layer getRoutingLevel] > 0} {
        set layer_by_level([$layer getRoutingLevel]) $layer
    }
}

proc net_by_name {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "trunk reroute: net $name not found"
    }
    return $net
}

# Every shape of a wire: each path shape, and each patch (a rectangle in
# the wire's data, which the path iterator does not report: a path's
# layer id, its point, then four offsets). Calls proc with the routing
# level, the layer name or via and the box; for a via, once per metal box.
proc wire_shapes {wire body} {
    global layer_by_id
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set tech_via $via
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                    set tech_via [$via getTechVia]
                }
                set point [$path_shape cget -point]
                {*}$body via $via [$point getX] [$point getY] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
                    [[$tech_via getBottomLayer] getRoutingLevel]
            } else {
                {*}$body wire [$shape getTechLayer] 0 0 \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
                    [[$shape getTechLayer] getRoutingLevel]
            }
        }
    }
    set count [$wire length]
    set layer ""
    set x 0
    set y 0
    for {set i 0} {$i < $count} {incr i} {
        set op [expr {[$wire getOpcode $i] & 31}]
        if {$op == 0} {
            set layer $layer_by_id([$wire getData $i])
        } elseif {$op == 4} {
            set x [$wire getData $i]
        } elseif {$op == 5} {
            set y [$wire getData $i]
        } elseif {$op == 14} {
            if {$layer eq ""} {
                error "trunk reroute: a patch before any path"
            }
            set box [list [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
                [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
            incr i 3
            {*}$body patch $layer 0 0 $box [$layer getRoutingLevel]
        }
    }
}

proc inside {box boxes} {
    lassign $box a b c d
    foreach allowance $boxes {
        lassign $allowance x0 y0 x1 y1
        if {$a >= $x0 && $b >= $y0 && $c <= $x1 && $d <= $y1} {
            return 1
        }
    }
    return 0
}

# A failing trunk's pieces on M2 to M4 within its pins' allowance, and
# the via stacks that reach M5 there
proc stack_piece {kind object x y box level} {
    global allowances stack_boxes stack_tops
    if {$level > 4 || ![inside $box $allowances]} {
        return
    }
    if {$kind eq "via"} {
        set tech_via [expr {[string match *dbTechVia* $object] ? $object : [$object getTechVia]}]
        foreach via_box [$tech_via getBoxes] {
            set layer [$via_box getTechLayer]
            set via_level [$layer getRoutingLevel]
            if {$via_level >= 2 && $via_level <= 4} {
                lappend stack_boxes [list [$layer getName] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                    [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
            }
        }
        if {$level == 4} {
            lappend stack_tops $box
        }
    } elseif {$level >= 2} {
        lappend stack_boxes [list [$object getName] {*}$box]
    }
}

set stream [open $::env(ULTX_TRUNKS_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
if {[llength $names] == 0} {
    error "trunk reroute: no net to route"
}
set failing {}
set stackless {}
set all_pins {}
set all_allowances {}
set holes {M2 {} M3 {} M4 {}}
set stacked 0
set windows 0
foreach name $names {
    set net [net_by_name $name]
    if {[$net getNonDefaultRule] eq "NULL"} {
        error "trunk reroute: $name has no trunk rule"
    }
    dict set failing [$net getName] $net
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set allowances [lmap pin $pins {
        lassign $pin a b c d
        list [expr {$a - $access}] [expr {$b - $access}] [expr {$c + $access}] [expr {$d + $access}]
    }]
    lappend all_allowances {*}$allowances
    set stack_boxes {}
    set stack_tops {}
    if {[$net getWire] ne "NULL"} {
        wire_shapes [$net getWire] stack_piece
    }
    foreach piece $stack_boxes {
        set layer [lindex $piece 0]
        dict lappend holes $layer [lrange $piece 1 end]
    }
    foreach pin $pins allowance $allowances {
        set has_stack 0
        foreach top $stack_tops {
            if {[inside $top [list $allowance]]} {
                set has_stack 1
                break
            }
        }
        if {$has_stack} {
            incr stacked
            continue
        }
        incr windows
        lappend stackless $pin
    }
    lappend all_pins {*}$pins
    # footprint: every guide grown by one global-route cell
    set footprint {}
    set cells {}
    foreach old [$net getGuides] {
        set box [$old getBox]
        lappend footprint [list [expr {max([$die xMin], [$box xMin] - $coarse)}] [expr {max([$die yMin], [$box yMin] - $coarse)}] \
            [expr {min([$die xMax], [$box xMax] + $coarse)}] [expr {min([$die yMax], [$box yMax] + $coarse)}]]
        if {[[$old getLayer] getName] eq "M1"} {
            lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $footprint] == 0} {
        error "trunk reroute: $name has no guides"
    }
    if {[llength $cells] == 0} {
        error "trunk reroute: $name has no M1 guide at its pins"
    }
    set footprint [lsort -unique $footprint]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    # new guides: M1 to M4 on the pins' cells, M5 to M7 over the footprint
    $net clearGuides
    foreach box [lsort -unique $cells] {
        set rect [odb::Rect]
        $rect init {*}$box
        set guide [odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] $rect 0]
        $guide setIsConnectedToTerm 1
        foreach {low high} {M2 M3 M3 M4 M4 M5} {
            odb::dbGuide_create $net [$tech findLayer $low] [$tech findLayer $high] $rect 0
        }
    }
    foreach box $footprint {
        set rect [odb::Rect]
        $rect init {*}$box
        foreach {low high} {M5 M6 M6 M7 M7 M7} {
            odb::dbGuide_create $net [$tech findLayer $low] [$tech findLayer $high] $rect 0
        }
    }
}
# A window opens M2 to M4 round a pin without a stack: 0.45 um, but no
# more than half the gap to any other pin of a trunk routed in this round,
# less 0.04 um, and no less than 0.1 um. Two windows that met would let a
# trunk join two pins on M2 to M4, or reach another trunk's window (trial
# t29c: 21 of the 23 trunks that still failed had such a piece).
set narrowed 0
foreach pin $stackless {
    lassign $pin a b c d
    set width $window
    foreach other $all_pins {
        if {$other eq $pin} {
            continue
        }
        lassign $other e f g h
        set gap [expr {max($e - $c, $a - $g, $f - $d, $b - $h)}]
        set width [expr {min($width, max(round(0.1 * $dbu), $gap / 2 - round(0.04 * $dbu)))}]
    }
    if {$width < $window} {
        incr narrowed
    }
    foreach layer {M2 M3 M4} {
        dict lappend holes $layer [list [expr {$a - $width}] [expr {$b - $width}] [expr {$c + $width}] [expr {$d + $width}] window]
    }
}
puts "trunk reroute: round $round routes [dict size $failing] trunks again: [expr {$stacked + $windows}] pins, $stacked with a via stack to M5 within 0.5 um, $windows with a window ($narrowed narrowed)"

# Nets of pins on which an earlier attempt's router found no access point
# (DRT-1231) lose their wires too, as in the fix stage, and are not held
set access_file $build/reports/5_2_trunks_access_round$round.txt
set freed {}
if {[file exists $access_file]} {
    set stream [open $access_file]
    foreach pin [split [string trim [read $stream]] \n] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "trunk reroute: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set freed [$net getName] 1
        puts "trunk reroute: [$net getName] routed again for $pin"
    }
    close $stream
}

# Hold every other routed net: a special copy of its wire, guides set aside
proc copy_shape {kind object x y box level} {
    global special_wire
    lassign $box x0 y0 x1 y1
    if {$kind eq "via"} {
        odb::dbSBox_create $special_wire $object $x $y NONE
    } else {
        odb::dbSBox_create $special_wire $object $x0 $y0 $x1 $y1 NONE
    }
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $failing [$net getName]] || [dict exists $freed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    wire_shapes $wire copy_shape
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm]]
    }
    # the router rewrites the wires of special nets (it left them empty in
    # trial t29), so the wire itself is detached until the route is done
    $wire detach
    dict set held [$net getName] [list $net $guides $wire]
    $net clearGuides
    $net setSpecial
}
puts "trunk reroute: [dict size $held] nets held"

# The obstruction on M2 to M4: the whole die, since every other net is
# held, less the stack pieces grown by the spacing and kept within the
# pins' allowance, and less the windows. On the trunks' footprints alone,
# a trunk that ran off them came down to M4 there (run R22,
# clock_split_0_15_net, an M4 step 1.9 um from its pin); and a stack
# piece's grown opening let an M4 to M5 via stand 0.501 um from its pin
# (trials t29c to t29e), which clipping to the allowance ended (t29f).
proc rect_set {boxes} {
    set set ""
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set piece [odb::newSetFromRect $x0 $y0 $x1 $y1]
        set set [expr {$set eq "" ? $piece : [odb::orSet $set $piece]}]
    }
    return $set
}
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set allowance_set [rect_set [lsort -unique $all_allowances]]
set obstructions {}
foreach layer {M2 M3 M4} {
    set pieces {}
    set open {}
    foreach box [dict get $holes $layer] {
        if {[lindex $box 4] eq "window"} {
            lappend open [lrange $box 0 3]
        } else {
            lappend pieces $box
        }
    }
    set blocked $die_set
    if {[llength $pieces]} {
        set stacks [odb::bloatSet [rect_set [lsort -unique $pieces]] [dict get $grow $layer]]
        set blocked [odb::subtractSet $blocked [odb::andSet $stacks $allowance_set]]
    }
    if {[llength $open]} {
        set blocked [odb::subtractSet $blocked [rect_set [lsort -unique $open]]]
    }
    set tech_layer [$tech findLayer $layer]
    foreach rect [odb::getRectangles $blocked] {
        lappend obstructions [odb::dbObstruction_create $block $tech_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}
puts "trunk reroute: [llength $obstructions] obstruction rectangles on M2 to M4"

proc count_markers {report} {
    set markers 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $stream
    return $markers
}
proc route {report extra} {
    global access_file
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -or_seed 42 \
            -droute_end_iter 20 \
            -output_drc $report \
            -verbose 1 \
            {*}$extra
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
        error "trunk reroute: $message"
    }
}

set_routing_layers -signal M2-M7 -clock M5-M7
# The router's pin access would write access points for the held nets'
# pins too, and crashes on them: the access points from the detailed
# route stand
set report $build/reports/5_2_trunks_drc_round$round.rpt
route $report -no_pin_access
set markers [count_markers $report]
puts "trunk reroute: round $round, held route: $markers markers"

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
dict for {name entry} $held {
    lassign $entry net guides wire
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested term
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        set new [odb::dbGuide_create $net $layer $via_layer $rect $congested]
        if {$term} {
            $new setIsConnectedToTerm 1
        }
    }
    if {[$net getWire] eq "NULL"} {
        error "trunk reroute: held net $name lost its wire"
    }
}

set stream [open $build/reports/5_2_trunks_round$round.status w]
puts $stream $markers
close $stream

write_db $::env(ULTX_TRUNKS_OUT)
