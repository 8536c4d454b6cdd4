# Scan chains stitched by location, after global placement
source [file dirname [info script]]/settings.tcl

read_db $build/3_1_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 20

# Clock domain of a clock net, traced back through gates and buffers
proc clock_source {net} {
    global clock_source_of
    set name [$net getName]
    if {[info exists clock_source_of($name)]} {
        return $clock_source_of($name)
    }
    set source unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        }
    }
    set clock_source_of($name) $source
    return $source
}

# Scan flops and the asynchronous ones left out
set flops {}
set excluded {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
    } elseif {[string match DFFASRHQN* $master]} {
        lappend excluded [$inst getName]
    }
}

# Chain lengths differ by one flop at most
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
}

# Flop places, by clock
set core_flops {}
set out_flops {}
foreach inst $flops {
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ni {core_clk out_clk}} {
        error "scan: [$inst getName] is clocked from $domain"
    }
    set domain_of([$inst getName]) $domain
    set box [$inst getBBox]
    set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    if {$domain eq "core_clk"} {
        lappend core_flops $entry
    } else {
        lappend out_flops $entry
    }
}

# Each chain takes a column of core_clk flops, from west to east. It runs
# down the column's west half and up its east half, so that it starts and
# ends near the scan pins on the north edge. The out_clk flops sit in the
# east column, so they go into the last chain at its south turn, and every
# chain starts and ends on core_clk, like the scan ports' budgets.
set core_flops [lsort -real -index 0 $core_flops]
set out_flops [lsort -real -index 1 $out_flops]
set order {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [lindex $lengths $chain]
    if {$chain == $chain_count - 1} {
        set size [expr {$size - [llength $out_flops]}]
    }
    set column [lrange $core_flops $first [expr {$first + $size - 1}]]
    incr first $size
    set half [expr {[llength $column] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -real -index 1 [lrange $column $half end]]
    if {$chain == $chain_count - 1} {
        set column [concat $down $out_flops $up]
    } else {
        set column [concat $down $up]
    }
    foreach entry $column {
        lappend order [lindex $entry 2]
    }
}
if {[llength $order] != $total} {
    error "scan: ordered [llength $order] of $total flops"
}
puts "scan order: [llength $core_flops] core_clk flops, [llength $out_flops] out_clk flops"

# A synchronizer's second stage follows its first, so the first stage
# drives only its partner and never a scan output.
set by_name {}
foreach inst $order {
    dict set by_name [$inst getName] $inst
}
set partner {}
foreach inst $order {
    set name [$inst getName]
    if {[string match */stage1* $name]} {
        set second [string map {stage1 stage2} $name]
        if {![dict exists $by_name $second]} {
            error "scan: no second stage for $name"
        }
        dict set partner $second [dict get $by_name $second]
        dict set partner $name [dict get $by_name $second]
    }
}
set paired {}
foreach inst $order {
    set name [$inst getName]
    if {[string match */stage2* $name] && [dict exists $partner $name]} {
        continue
    }
    lappend paired $inst
    if {[string match */stage1* $name]} {
        lappend paired [dict get $partner $name]
    }
}
set order $paired

# Cut into chains, moving a cut back by one where it would fall between a
# first stage and its second
set chains {}
set start 0
set end 0
foreach length $lengths {
    incr end $length
    set cut $end
    if {$cut < $total && [string match */stage1* [[lindex $order [expr {$cut - 1}]] getName]]} {
        incr cut -1
    }
    lappend chains [lrange $order $start [expr {$cut - 1}]]
    set start $cut
}

# Scan input and output ports. The outputs were tied low in the RTL.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}
# A net left without loads goes, with the cells that drove only it
proc remove_unloaded {block net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $block $input
        }
    }
    odb::dbNet_destroy $net
}
set lockups 0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set in_port [port_net $block "scan_in\[$chain\]"]
    set previous_net [$in_port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block scan_in_$chain]
        $in_port connect $previous_net
    }
    set previous_domain ""
    set previous_clock NULL
    set length 0
    foreach inst $members {
        set domain $domain_of([$inst getName])

        # A lockup latch, open while the launching clock is low, holds the
        # bit for half a cycle where the chain changes clock.
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch_name scan_lockup_to_[lindex [split $domain _] 0]_$lockups
            set latch [odb::dbInst_create $block $lockup_master $latch_name]
            set latch_out [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm D] connect $previous_net
            [$latch findITerm Q] connect $latch_out
            set box [$inst getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            set previous_net $latch_out
            incr lockups
        }
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
        incr length
    }

    # Drop the tie cell and the buffer that held the output low
    set out_port [port_net $block "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        remove_unloaded $block $tie_net
    }
    $out_port connect $previous_net
    lappend report [format "chain %2d  %4d flops  first %s  last %s" $chain $length \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Legal places for the lockup latches
global_connect
detailed_placement
check_placement

# Chain report
file mkdir $build/reports
set file [open $build/reports/3_2_chains.txt w]
puts $file [format "%d scan flops in %d chains, %d lockup latches" $total $chain_count $lockups]
puts $file [join $report \n]
puts $file "asynchronous flops left out of the chains:"
puts $file [join [lsort $excluded] \n]
close $file
puts [exec cat $build/reports/3_2_chains.txt]

write_db $build/3_2_chains.odb
write_verilog $build/3_2_chains.v
