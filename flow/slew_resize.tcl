# Slew ECO on the routed database: after the SLVT stage, the driver of
# each net with a pin over the limit (75 ps) at the slow corner is sized
# up to the smallest cell of its function and flavour that brings every
# pin of the net within the target, placed at the nearest spot where its
# wider footprint fits (its own row or up to three rows away), and only
# the nets on its pins are routed again. In R16b the SLVT stage left 4
# pins over 75 ps, each driver already SLVT: a BUFx2 repeater before a
# port output buffer (77.8 ps) and one selector net with three loads (75.2
# to 75.5 ps). The repair with new cells on the whole route (flow/eco.tcl)
# touched 5,543 nets of R13 and its route began like a fresh one, so this
# stage touches only the sized drivers' nets.
#
# The stage runs in rounds (flow/flow.mk), each a session of its own that
# reads the previous round's database and its fresh extraction: in R17 one
# sized buffer's input net, routed again, read 93.4 ps against the 66.9 ps
# judged on its old wires, and nets beside the new wires rose past the
# limit, so only a fresh extraction judges a round. Round 1 reads the SLVT
# stage's database and route.spef and writes 5_5_resize.odb; a later round
# takes its files from ULTX_RESIZE_DB, ULTX_RESIZE_SPEF and ULTX_RESIZE_OUT.
# Each round writes reports/5_5_resize_round<N>.status: "clean" when no
# pin is over the limit (the database is then written unchanged), "sized
# <count>" when cells were sized and their nets routed again, "stuck" when
# pins are over the limit and no driver could be sized.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

set round 1
set source_db $build/5_4_vt.odb
set source_spef $build/route.spef
set target_db $build/5_5_resize.odb
if {[info exists ::env(ULTX_RESIZE_ROUND)]} {
    set round $::env(ULTX_RESIZE_ROUND)
    set source_db $::env(ULTX_RESIZE_DB)
    set source_spef $::env(ULTX_RESIZE_SPEF)
    set target_db $::env(ULTX_RESIZE_OUT)
}
puts "slew resize: round $round reads $source_db and $source_spef"
read_db $source_db
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
read_spef -corner slow $source_spef
read_spef -corner fast $source_spef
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

set stage "slew resize"
set stage_reports 5_5_resize
source $flow_dir/resize_common.tcl


set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "slew resize: setup WNS %.1f ps, hold WNS %.1f ps at the start" $setup_before $hold_before]

# Drivers of signal nets with a pin over the limit, read from the
# timer's slew report; clock nets are the clock stage's
set report $build/reports/5_5_resize_slew_round$round.txt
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

lassign [resize_and_route $plans] sized placed_left
incr left_over $placed_left

write_db $target_db
set status [open $build/reports/5_5_resize_round$round.status w]
if {[dict size $drivers] == 0} {
    puts $status clean
} elseif {[llength $plans] > 0 && $sized > 0} {
    puts $status "sized $sized"
} else {
    puts $status stuck
}
close $status
