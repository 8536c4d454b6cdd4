# Port registers nearer the mean clock arrival, after the tree is built
#
# Sign-off holds every register on a port path to within 5% of the period
# of its clock's mean arrival at each corner. The tree builder leaves the
# free clock's registers later than the gated ones, which are most of the
# registers. A leaf buffer that clocks a port register more than
# port_skew_limit late is moved up the tree: its input is taken from the
# net that feeds an ancestor buffer, the highest one whose saved delay
# leaves the register no more than 20 ps early at the slow corner. Clock
# gates and the clock port stop the climb. A buffer left without a load
# goes. The rounds stop when no port register is late or nothing moves.
#
# Sourced by the clock tree stage after the tree builder's slew splits,
# and by the clock skew stage on the finished tree; ::clock_arrival comes
# with the SDC. With ::port_skew_report_only set (the clock split stage,
# after its splits) it only reports each side's first round and moves
# nothing.

set port_skew_limit 25.0
set port_skew_moves [expr {![info exists ::port_skew_report_only]}]

# Registers on a path from an input port or to an output port
proc port_registers {} {
    set regs {}
    # Every input but the clocks and the scan controls: in run R09
    # sign-off also counted the FIFO pointer synchronizers, which this
    # step had left out (the first flops of scan chains, fed from
    # scan_in). The flow leaves scan_en and scan_mode free, so that shift
    # paths get hold repair, and scan_en then reaches every flop (R11:
    # 10,593 port registers, against sign-off's 263 in the func mode,
    # which holds both at 0; the shift mode allows 500 ps).
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk out_clk scan_en scan_mode}} {
            lappend inputs $port
        }
    }
    foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set inst [[[$path_end vertex] pin] instance]
        if {$inst ne "NULL"} {
            dict set regs [get_full_name $inst] 1
        }
    }
    set outputs [all_outputs]
    sta::redirect_string_begin
    report_checks -to $outputs -group_path_count 100000 -endpoint_path_count 1 -format summary
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)/[A-Z]+\s} $line -> inst] && [get_cells -quiet $inst] ne ""} {
            dict set regs $inst 1
        }
    }
    if {[dict size $regs] == 0} {
        error "port skew: no port register found"
    }
    return $regs
}

# {clock pin offset}: each port register's clock pin and its worst offset
# from its clock's mean arrival over the corners, in ps
proc port_offsets {regs} {
    set found {}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {clock pins} $latencies {
        set sums {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend sums $corner $time
            }
        }
        set means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
        dict for {pin corners} $pins {
            if {![dict exists $regs [get_full_name [$pin instance]]]} {
                continue
            }
            set worst 0.0
            dict for {corner time} $corners {
                set offset [expr {($time - [dict get $means $corner]) * 1e12}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                }
            }
            lappend found [list $clock $pin $worst]
        }
    }
    return $found
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The constraints are read again first: after the slew splits' calls to
# sta::network_changed, the timer found no path and no clock arrival. A
# stage that has read them itself sets ::port_skew_constraints_read: the
# constraints cannot be read twice once the port delays name a reference
# pin (their clock is made anew, and the reference delay is neither
# replaced nor unset).
if {![info exists ::port_skew_constraints_read]} {
    source $flow_dir/constraints.tcl
}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set port_regs [port_registers]
set block [ord::get_db_block]

# The slow corner's clock arrival at a pin, in ps
proc slow_arrival {inst term} {
    set pin [get_pins -quiet [$inst getName]/$term]
    if {$pin eq ""} {
        error "port skew: no pin [$inst getName]/$term in the timer"
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {[dict exists $corners slow]} {
            return [expr {[dict get $corners slow] * 1e12}]
        }
    }
    error "port skew: no clock arrival at [$inst getName]/$term"
}

proc is_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}

set moved_buffers 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set worst 0.0
    set offsets [port_offsets $port_regs]
    if {[llength $offsets] == 0} {
        error "port skew: no clock arrival at a port register"
    }

    # Each late register's leaf buffer, with the latest offset it clocks
    set leaves {}
    set late 0
    foreach entry $offsets {
        lassign $entry clock pin offset
        set worst [expr {max($worst, abs($offset))}]
        if {$offset <= $port_skew_limit} {
            continue
        }
        incr late
        set leaf [net_driver_inst [[sta::sta_to_db_pin $pin] getNet]]
        if {![is_buffer $leaf]} {
            continue
        }
        set name [$leaf getName]
        if {![dict exists $leaves $name] || [lindex [dict get $leaves $name] 1] < $offset} {
            dict set leaves $name [list $leaf $offset]
        }
    }
    puts [format "port skew round %d: %d of %d port registers over %.0f ps late, worst offset %.1f ps" \
        $round $late [llength $offsets] $port_skew_limit $worst]
    if {$late == 0 || !$port_skew_moves} {
        break
    }

    # Each leaf's new input net, chosen on this round's arrivals
    set plans {}
    dict for {name entry} $leaves {
        lassign $entry leaf offset
        set start [slow_arrival $leaf A]
        set net [[$leaf findITerm A] getNet]
        set target ""
        set passed {}
        while 1 {
            set driver [net_driver_inst $net]
            if {![is_buffer $driver]} {
                break
            }
            set upper [[$driver findITerm A] getNet]
            if {[net_driver_inst $upper] eq "NULL"} {
                break
            }
            set gain [expr {$start - [slow_arrival $driver A]}]
            if {$offset - $gain < -20.0} {
                break
            }
            lappend passed [$driver getName]
            set target $upper
            set net $upper
        }
        if {$target ne ""} {
            lappend plans [list $leaf $target $passed]
        }
    }

    set moves 0
    foreach plan $plans {
        lassign $plan leaf target passed
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $target
        incr moves
    }

    # Buffers on the old ways that now drive nothing go, lowest first
    set removed 0
    set gone {}
    foreach plan $plans {
        foreach name [lindex $plan 2] {
            # by name: a buffer that two ways share may be gone already
            if {[dict exists $gone $name]} {
                continue
            }
            set driver [$block findInst $name]
            set output [[$driver findITerm Y] getNet]
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0 || [llength [$output getBTerms]] > 0} {
                break
            }
            dict set gone $name 1
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $output
            incr removed
        }
    }
    puts "port skew round $round: $moves leaf buffers moved up, $removed buffers left without load removed"
    incr moved_buffers $moves
    if {$moves == 0} {
        break
    }
    # The timer follows odb's connection changes by itself; a full
    # sta::network_changed here left it with no clock arrival at all.
}
puts "$moved_buffers leaf buffers moved up for port skew"

# Early side (trial t22): a port register clocked more than
# port_skew_limit before its clock's mean gets a later clock: the early
# registers of each leaf net are moved behind one new BUFx4 at their
# centroid, and again in the next round while they stay early (t22: 18
# registers, worst -78.5 ps, to none in three rounds, about 24 ps a
# buffer at the slow corner).
set early_buffers 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set groups {}
    set early 0
    set worst 0.0
    foreach entry [port_offsets $port_regs] {
        lassign $entry clock pin offset
        if {$offset >= -$port_skew_limit} {
            continue
        }
        incr early
        set worst [expr {min($worst, $offset)}]
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    puts [format "port skew early round %d: %d port registers over %.0f ps early, worst offset %.1f ps" \
        $round $early $port_skew_limit $worst]
    if {$early == 0 || !$port_skew_moves} {
        break
    }
    dict for {net_name pins} $groups {
        set xs 0
        set ys 0
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            incr xs [$box xMin]
            incr ys [$box yMin]
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {double($xs) / [llength $pins] / $dbu}]
        set y [expr {double($ys) / [llength $pins] / $dbu}]
        set name port_skew_late_${round}_$early_buffers
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name $name
        foreach net [$block getNets] {
            if {[string match ${name}* [$net getName]]} {
                $net setSigType CLOCK
            }
        }
        incr early_buffers
    }
}
puts "$early_buffers buffers added for early port registers"
