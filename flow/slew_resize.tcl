# Slew ECO on the routed database: after the SLVT stage, the driver of
# each net with a pin over slew_target at the slow corner is sized up to
# the smallest cell of its function and flavour that brings every pin of
# the net within the target, placed where its wider footprint fits on its
# own row, and only the nets on its pins are routed again. In R16b the
# SLVT stage left 4 pins over 75 ps, each driver already SLVT: a BUFx2
# repeater before a port output buffer (77.8 ps) and one selector net
# with three loads (75.2 to 75.5 ps). The repair with new cells on the
# whole route (flow/eco.tcl) touched 5,543 nets of R13 and its route
# began like a fresh one, so this stage touches only the sized drivers'
# nets. Writes 5_5_resize.odb, a copy of the SLVT stage's database when
# no pin is over the target.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/5_4_vt.odb
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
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
set report $build/reports/5_5_resize_slew.txt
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
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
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
        set width [[$db findMaster [get_name $cell]] getWidth]
        # The nearest place on its own row, within 12 sites, where the
        # wider cell covers no other cell
        set placed 0
        foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -8 8 -10 10 -12 12} {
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
            foreach other [dict get $row_cells $y] {
                lassign $other cx0 cx1 cname
                if {$cname ne $name && $cx0 < $nx + $width && $cx1 > $nx} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            puts "slew resize: no place within 12 sites for $name as [get_name $cell]; left as it is"
            incr left_over
            continue
        }
        set before [get_name [$inst liberty_cell]]
        replace_cell $inst $cell
        $db_inst setLocation $nx $y
        set cells {}
        foreach other [dict get $row_cells $y] {
            if {[lindex $other 2] eq $name} {
                lappend cells [list $nx [expr {$nx + $width}] $name]
            } else {
                lappend cells $other
            }
        }
        dict set row_cells $y $cells
        incr sized
        puts [format "slew resize: %s %s to %s, moved %.3f um" $name $before [get_name $cell] \
            [expr {($nx - $x) / double($dbu)}]]
        foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    # Pins on which the fix stage's router or an earlier attempt here
    # found no access point (DRT-1231) have their nets routed again too:
    # R17's fix listed a scan enable pin, and this stage's router, in a
    # fresh session, stopped on the same pin.
    set access_file $build/reports/5_5_resize_access.txt
    foreach listed [list $build/reports/5_2_fixed_access.txt $access_file] {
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
            -output_drc $build/reports/5_5_resize_drc.rpt \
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
    set source [open $build/reports/5_5_resize_drc.rpt]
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

write_db $build/5_5_resize.odb
