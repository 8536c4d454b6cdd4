# Port registers nearer the mean clock arrival, after the tree is built
#
# Sign-off holds every register on a port path to within 5% of the period
# of its clock's mean arrival at each corner. The tree builder leaves the
# free clock's registers later than the gated ones, which are most of the
# registers. A leaf buffer that clocks a port register more than
# port_skew_limit late is moved one level up the tree: its input is taken
# from the net that feeds its driver, which saves that driver's delay. A
# round moves each such buffer once, and the rounds stop when no port
# register is late or no buffer can move (a clock gate, a port or a root
# buffer above it).
#
# Sourced by the clock tree stage; ::clock_arrival comes with the SDC.

set port_skew_limit 25.0

# Registers on a path from an input port or to an output port
proc port_registers {} {
    set regs {}
    set inputs [get_ports -quiet {pkt_data[*] pkt_last pkt_valid sch_tdata[*] sch_tlast sch_tvalid ifft_tready}]
    foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set inst [[[$path_end vertex] pin] instance]
        if {$inst ne "NULL"} {
            dict set regs [get_full_name $inst] 1
        }
    }
    set outputs [get_ports -quiet {pkt_ready sch_tready stat_* ifft_tdata[*] ifft_tuser[*] ifft_tlast ifft_tvalid}]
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
# sta::network_changed, the timer found no path and no clock arrival.
source $flow_dir/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set port_regs [port_registers]
set block [ord::get_db_block]
set moved_buffers 0
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set late {}
    set worst 0.0
    set offsets [port_offsets $port_regs]
    if {[llength $offsets] == 0} {
        error "port skew: no clock arrival at a port register"
    }
    foreach entry $offsets {
        lassign $entry clock pin offset
        set worst [expr {max($worst, abs($offset))}]
        if {$offset > $port_skew_limit} {
            lappend late $pin
        }
    }
    puts [format "port skew round %d: %d of %d port registers over %.0f ps late, worst offset %.1f ps" \
        $round [llength $late] [llength $offsets] $port_skew_limit $worst]
    if {[llength $late] == 0} {
        break
    }
    set leaves {}
    foreach pin $late {
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [net_driver_inst [$iterm getNet]]
        if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
            dict set leaves [$leaf getName] $leaf
        }
    }
    set moves 0
    set parents {}
    dict for {name leaf} $leaves {
        set input [$leaf findITerm A]
        set parent [net_driver_inst [$input getNet]]
        if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
            continue
        }
        set upper [[$parent findITerm A] getNet]
        if {[net_driver_inst $upper] eq "NULL"} {
            # the parent hangs on the clock port itself
            continue
        }
        $input disconnect
        $input connect $upper
        dict set parents [$parent getName] $parent
        incr moves
    }

    # A buffer left with no load goes
    dict for {name parent} $parents {
        set output [[$parent findITerm Y] getNet]
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $parent
            odb::dbNet_destroy $output
        }
    }
    puts "port skew round $round: $moves leaf buffers moved up a level"
    incr moved_buffers $moves
    if {$moves == 0} {
        break
    }
    # The timer follows odb's connection changes by itself; a full
    # sta::network_changed here left it with no clock arrival at all.
}
puts "$moved_buffers leaf buffers moved up for port skew"
