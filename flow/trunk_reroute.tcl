# One round of the clock trunk reroute (flow/trunk_rounds.sh): the trunks
# that the clock layer check failed lose their wires, get new guides, and
# are routed again among the finished wires.
#
# Why the guides change. The global router gives a trunk M1 to M4 guides
# over each pin's global-route cell and M5 or M6 guides only along its own
# path, so that a jog between two M5 tracks where no M6 guide lies beside
# it is off every guide on M4 and on M6 alike (run R20,
# clknet_0_core_clk_regs). Here M1 to M4 guides stay on the pins' cells
# and M5 to M7 guides cover the net's whole footprint: every global-route
# guide grown by one cell. The router still prefers to join a branch to a
# pin's via stack on M2 to M4, which saves it a via (trial record "Trunk
# guides, trunks alone and obstructed lower layers"), so the rounds lower
# the count without reaching zero.
source [file dirname [info script]]/settings.tcl

set round $::env(ULTX_TRUNKS_ROUND)
read_db $::env(ULTX_TRUNKS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set grid [$block getGCellGrid]
lassign [$grid getGridPatternX 0] x0 nx coarse
if {$coarse <= 0} {
    error "trunk reroute: no global-route cells"
}

proc layer {name} {
    global tech
    return [$tech findLayer $name]
}
proc guide {net low high box {term 0}} {
    set rect [odb::Rect]
    $rect init {*}$box
    set guide [odb::dbGuide_create $net [layer $low] [layer $high] $rect 0]
    if {$term} {
        $guide setIsConnectedToTerm 1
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

set stream [open $::env(ULTX_TRUNKS_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
if {[llength $names] == 0} {
    error "trunk reroute: no net to route"
}
set pins 0
foreach name $names {
    set net [net_by_name $name]
    if {[$net getNonDefaultRule] eq "NULL"} {
        error "trunk reroute: $name has no trunk rule"
    }
    set footprint {}
    foreach old [$net getGuides] {
        set box [$old getBox]
        lappend footprint [list [expr {max([$die xMin], [$box xMin] - $coarse)}] [expr {max([$die yMin], [$box yMin] - $coarse)}] \
            [expr {min([$die xMax], [$box xMax] + $coarse)}] [expr {min([$die yMax], [$box yMax] + $coarse)}]]
    }
    if {[llength $footprint] == 0} {
        error "trunk reroute: $name has no guides"
    }
    set cells {}
    foreach old [$net getGuides] {
        if {[[$old getLayer] getName] eq "M1"} {
            set box [$old getBox]
            lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $cells] == 0} {
        error "trunk reroute: $name has no M1 guide at its pins"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    foreach box [lsort -unique $cells] {
        guide $net M1 M2 $box 1
        guide $net M2 M3 $box
        guide $net M3 M4 $box
        guide $net M4 M5 $box
    }
    foreach box [lsort -unique $footprint] {
        guide $net M5 M6 $box
        guide $net M6 M7 $box
        guide $net M7 M7 $box
    }
    incr pins [llength [lsort -unique $cells]]
}
puts "trunk reroute: round $round routes [llength $names] trunks again ($pins pin cells)"

# Nets of pins on which an earlier attempt's router found no access point
# (DRT-1231) lose their wires too, as in the fix stage
set access_file $build/reports/5_2_trunks_access_round$round.txt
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
        puts "trunk reroute: [$net getName] routed again for $pin"
    }
    close $stream
}

set_routing_layers -signal M2-M7 -clock M5-M7
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -or_seed 42 \
        -droute_end_iter 20 \
        -output_drc $build/reports/5_2_trunks_drc_round$round.rpt \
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
    error "trunk reroute: $message"
}
set markers 0
set stream [open $build/reports/5_2_trunks_drc_round$round.rpt]
while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $stream
puts "trunk reroute: round $round leaves $markers markers"
set stream [open $build/reports/5_2_trunks_round$round.status w]
puts $stream $markers
close $stream

write_db $::env(ULTX_TRUNKS_OUT)
