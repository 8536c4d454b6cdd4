# The repair route of a trunk reroute round (flow/trunk_rounds.sh): where
# the held route (flow/trunk_reroute.tcl) left markers, the router runs
# once more on the round's database as usual, free to move any net. A
# fresh session, since a second route in the held route's session ran out
# of memory (trial t29c).
source [file dirname [info script]]/settings.tcl

set round $::env(ULTX_TRUNKS_ROUND)
read_db $::env(ULTX_TRUNKS_OUT)
set block [ord::get_db_block]

# Nets of pins on which an earlier attempt's router found no access point
# (DRT-1231) lose their wires, as in the fix stage
set access_file $build/reports/5_2_trunks_repair_access_round$round.txt
if {[file exists $access_file]} {
    set stream [open $access_file]
    foreach pin [split [string trim [read $stream]] \n] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "trunk repair: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "trunk repair: [$net getName] routed again for $pin"
    }
    close $stream
}

set_routing_layers -signal M2-M7 -clock M5-M7
set report $build/reports/5_2_trunks_drc_round${round}_repair.rpt
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -or_seed 42 \
        -droute_end_iter 20 \
        -output_drc $report \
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
    error "trunk repair: $message"
}
set markers 0
set stream [open $report]
while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $stream
puts "trunk repair: round $round leaves $markers markers"
set stream [open $build/reports/5_2_trunks_round$round.status w]
puts $stream $markers
close $stream
write_db $::env(ULTX_TRUNKS_OUT).repair
file rename -force $::env(ULTX_TRUNKS_OUT).repair $::env(ULTX_TRUNKS_OUT)
