# Detailed route
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/5_1_grt.odb
file mkdir $build/reports
set block [ord::get_db_block]

# Markers in one of the router's reports, and the signal nets they name
proc route_markers {report} {
    if {![file exists $report]} {
        error "detailed route: no marker report $report"
    }
    set source [open $report]
    set count 0
    set nets {}
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach token [regexp -all -inline {net:\S+} $line] {
                dict set nets [string range $token 4 end] 1
            }
        }
    }
    close $source
    return [list $count [dict keys $nets]]
}

# A fixed seed and thread count give the same wires on every run. The
# router stops after 40 passes: R13 reached no marker after 23, and R15
# spent its passes 22 to 35 on 12 to 44 markers in the encoder's
# selectors, about 4 minutes a pass.
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
    -or_seed 42 \
    -droute_end_iter 40 \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -drc_report_iter_step 4 \
    -verbose 1

# Markers left after the passes: the signal nets they name lose their
# wires, keep their global-route guides, and are routed again among the
# finished wires. A probe on R13's route with 90 nets unrouted so reached
# no marker in 3 passes. Twice at most; what is left stays for sign-off's
# DRC to report.
lassign [route_markers $build/reports/5_2_route_drc.rpt] markers names
puts "detailed route: $markers markers after the main passes"
for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "detailed route: marker net $name not found"
        }
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    if {$cleared == 0} {
        puts "detailed route: no signal net to route again for $markers markers"
        break
    }
    puts "detailed route: round $round routes $cleared nets again"
    detailed_route \
        -or_seed 42 \
        -droute_end_iter 20 \
        -output_drc $build/reports/5_2_route_drc_round$round.rpt \
        -verbose 1
    lassign [route_markers $build/reports/5_2_route_drc_round$round.rpt] markers names
    puts "detailed route: $markers markers after round $round"
}

check_antennas -report_file $build/reports/5_2_antennas.txt
write_db $build/5_2_route.odb
