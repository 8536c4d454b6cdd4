# ECO on the routed database: slew and load repaired on the extracted
# parasitics, then hold, and only the touched nets routed again. Setup is
# left to the metal-free SLVT stage that follows. Reads the detailed route
# and its parasitics, writes 5_3_eco.odb.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/5_2_fixed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
# One SPEF for each corner: read once, the fast corner's hold was seen a
# few ps off sign-off's
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
# Scan flops may be sized here: R13's sign-off found 124 of its 705 slew
# misses on SDFHx1 outputs, which the earlier stages, barred from SDF*,
# could only buffer. SDFHx2 to x4 have the same pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx1* ICG* DFFHQx4* *_ASAP7_75t_SL}
file mkdir $build/reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
set eco_slew_margin 10
if {[info exists ::env(ULTX_ECO_SLEW_MARGIN)]} {
    set eco_slew_margin $::env(ULTX_ECO_SLEW_MARGIN)
}

# Places and masters before the repair, to find the nets it touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Slew and load with a margin for sign-off's own extraction, then hold.
# Setup repair stays out: its unbuffering and sizing moved thousands of
# cells in R09, whose ECO route did not converge.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells are legalized: every other cell is locked
# where it stands, then placed again
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {1500 300}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# A net whose pins were moved, resized or added loses its wires, so the
# router takes it again. Supply and clock trunk wires stay.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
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
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt

# On a routed database the router can stop with DRT-1231 (a pin without
# an access point) on a net the repair did not touch. That net loses its
# wires too and the router runs again, twice at most.
set_routing_layers -signal M2-M7 -clock M5-M7
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -or_seed 42 \
            -droute_end_iter 64 \
            -output_drc $build/reports/5_3_eco_drc.rpt \
            -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {No access point for (\S+)/([^/\s]+) \(} $route_log]
    if {$attempt >= 2 || [llength $pins] == 0} {
        error "ECO route: $message"
    }
    foreach {match inst_name pin_name} $pins {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "ECO route: no instance $inst_name for DRT-1231"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            puts "ECO: [$net getName] loses its wires after DRT-1231"
            odb::dbWire_destroy [$net getWire]
        }
    }
}
check_antennas -report_file $build/reports/5_3_eco_antennas.txt

write_db $build/5_3_eco.odb
