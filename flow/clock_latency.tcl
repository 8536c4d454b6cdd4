# Clock arrival targets after the tree builder and the slew splits
#
# Every register of a clock should see its edge near one arrival, free
# and gated alike, and every SRAM 60 ps ahead of its wrapper's registers
# at the fast corner (derived in the implementation notes). The builder
# balances the free registers against the gated trees with a chain of
# delay buffers, which came out 27 ps late on average in run R13, and it
# taps each SRAM at its wrapper's leaf level. Here both are moved to their
# targets by measurement: whole chain buffers are taken out of or put into
# the free branch, and each SRAM clock buffer is tapped higher up its
# wrapper's gated tree, never above the clock gate.
#
# Sourced by the clock tree stage with $block, $db and $flow_dir set.

source $flow_dir/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Register clock pins in the timer by instance name; get_pins would read
# the brackets in register names as a pattern
set register_clock_pins {}
foreach clock_pin [sta::all_registers -clock_pins] {
    dict set register_clock_pins [[[sta::sta_to_db_pin $clock_pin] getInst] getName] $clock_pin
}

proc arrival_at {inst term corner} {
    global register_clock_pins
    if {$term eq "CLK" && [dict exists $register_clock_pins [$inst getName]]} {
        set pin [dict get $register_clock_pins [$inst getName]]
    } else {
        set pin [get_pins -quiet [$inst getName]/$term]
    }
    if {$pin eq ""} {
        error "clock latency: no pin [$inst getName]/$term in the timer"
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    error "clock latency: no clock arrival at [$inst getName]/$term"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins by group, {group {inst ...}}, from flow/clock_report.tcl
source $flow_dir/clock_report.tcl
proc register_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        dict lappend groups [lindex [clock_group_of $clock_pin] 0] $inst
    }
    return $groups
}

# SRAMs 60 ps ahead of their wrappers' registers at the fast corner
set sram_lead 60.0
estimate_parasitics -placement
sta::worst_slack_cmd max
set wrapper_registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend wrapper_registers [file dirname [$inst getName]] $inst
    }
}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set wrapper [file dirname [$sram getName]]
    set target [expr {[mean [lmap register [dict get $wrapper_registers $wrapper] {arrival_at $register CLK fast}]] - $sram_lead}]
    set buffer [driver_of [[$sram findITerm clk] getNet]]
    set own_delay [expr {[arrival_at $sram clk fast] - [arrival_at $buffer A fast]}]
    set best [[$buffer findITerm A] getNet]
    set best_error [expr {abs([arrival_at $buffer A fast] + $own_delay - $target)}]
    set net $best
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        set error [expr {abs([arrival_at $driver A fast] + $own_delay - $target)}]
        if {$error < $best_error} {
            set best $upper
            set best_error $error
        }
        set net $upper
    }
    if {$best ne [[$buffer findITerm A] getNet]} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
    }
    puts [format "SRAM clock %s: tapped on %s, %.1f ps from its target" [$sram getName] [$best getName] $best_error]
}

# Free registers to the mean of the gated ones, by whole chain buffers
foreach clock {core_clk out_clk} {
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set free {}
        set gated {}
        dict for {group insts} [register_groups] {
            foreach inst $insts {
                if {![dict exists $register_clock_pins [$inst getName]]} {
                    continue
                }
                set clock_pin [dict get $register_clock_pins [$inst getName]]
                set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
                if {![dict exists $arrival $clock slow]} {
                    continue
                }
                set time [expr {[dict get $arrival $clock slow] * 1e12}]
                if {$group eq "$clock free"} {
                    lappend free $time
                    set free_inst $inst
                } else {
                    lappend gated $time
                }
            }
        }
        if {[llength $free] == 0 || [llength $gated] == 0} {
            error "clock latency: $clock has [llength $free] free and [llength $gated] gated registers"
        }
        set offset [expr {[mean $free] - [mean $gated]}]

        # The builder's chain above the free registers, top first
        set chain {}
        set net [[$free_inst findITerm CLK] getNet]
        while {[set driver [driver_of $net]] ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            if {[string match *delaybuf* [$driver getName]] || [string match clock_delay_* [$driver getName]]} {
                set chain [linsert $chain 0 $driver]
            }
            set net [[$driver findITerm A] getNet]
        }
        if {[llength $chain] < 2} {
            puts [format "clock latency %s: free registers %.1f ps from the gated mean, no chain to trim" $clock $offset]
            break
        }
        set top [lindex $chain 0]
        set bottom [lindex $chain end]
        set below ""
        foreach iterm [[[$bottom findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set below [$iterm getInst]
            }
        }
        if {$below eq ""} {
            error "clock latency: the chain above the free $clock registers ends on no buffer"
        }
        set step [expr {([arrival_at $below A slow] - [arrival_at $top A slow]) / [llength $chain]}]
        set count [expr {int(round($offset / $step))}]
        puts [format "clock latency %s round %d: free registers %.1f ps from the gated mean, %d chain buffers of %.1f ps, change %d" \
            $clock $round $offset [llength $chain] $step [expr {-$count}]]
        if {$count == 0} {
            break
        }

        # Out of the chain from its bottom, or copies of the bottom buffer in
        if {$count > 0} {
            foreach buffer [lrange [lreverse $chain] 0 [expr {min($count, [llength $chain]) - 1}]] {
                set input [[$buffer findITerm A] getNet]
                set output [[$buffer findITerm Y] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $input
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
            }
        } else {
            set location [$bottom getLocation]
            for {set index 0} {$index < -$count} {incr index} {
                set name clock_delay_${clock}_${round}_$index
                set buffer [odb::dbInst_create $block [$bottom getMaster] $name]
                set buffer_net [odb::dbNet_create $block ${name}_net]
                $buffer_net setSigType CLOCK
                set output [[$bottom findITerm Y] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $buffer_net
                    }
                }
                [$buffer findITerm A] connect $output
                [$buffer findITerm Y] connect $buffer_net
                $buffer setLocation {*}$location
                $buffer setPlacementStatus PLACED
                set bottom $buffer
            }
        }
        # The timer follows odb's edits by itself; sta::network_changed
        # here leaves it without clock arrivals (flow/port_skew.tcl)
        global_connect
        detailed_placement -max_displacement {1500 300}
    }
}
