# Scan order by clock leaf, once the tree is built
#
# The chains were stitched by location before the tree existed, so
# neighbours in a chain often hang on different leaves and gated trees. A
# shift hop from Q to SI has no logic, and where its two clocks part high
# in the tree the OCV and grade derates on the unshared branches exceed
# it: in run R13, 3,289 of the clock tree stage's 3,932 hold buffers sat
# on scan inputs. Each chain keeps its flops, its ends and its lockup
# latches, and the flops between them are regrouped by leaf net, the
# groups in the order of their first flop along the old chain.
#
# Sourced by the clock skew stage, with $block set.

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set term [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $term eq "SI") || ([string match DLL* $master] && $term eq "D")} {
            lappend found $iterm
        } elseif {[string match BUF* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc scan_output_net {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        return [[$inst findITerm Q] getNet]
    }
    return [[$inst findITerm QN] getNet]
}

proc trace_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            error "scan reorder: chain $chain branches at [$net getName]"
        }
        set inst [[lindex $loads 0] getInst]
        lappend elements $inst
        if {[llength $elements] > 100000} {
            error "scan reorder: chain $chain runs in a loop"
        }
        set net [scan_output_net $inst]
    }
    return $elements
}

# A net left without loads goes, with the buffers that drove only it
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return [expr {1 + [drop_unloaded $input]}]
}

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_changes {elements} {
    set changes 0
    set previous ""
    foreach inst $elements {
        set leaf [leaf_of $inst]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# Anchors stay in place: both ends of a chain, the lockup latches and the
# flops beside them. A synchronizer's two stages move as one unit.
proc reorder_run {run} {
    set units {}
    set index 0
    while {$index < [llength $run]} {
        set inst [lindex $run $index]
        set unit [list $inst]
        if {[string match */stage1* [$inst getName]] && $index + 1 < [llength $run]
                && [string match */stage2* [[lindex $run [expr {$index + 1}]] getName]]} {
            lappend unit [lindex $run [expr {$index + 1}]]
            incr index
        }
        lappend units $unit
        incr index
    }
    set group_order {}
    set groups {}
    foreach unit $units {
        set leaf [leaf_of [lindex $unit 0]]
        if {![dict exists $groups $leaf]} {
            lappend group_order $leaf
        }
        dict lappend groups $leaf $unit
    }
    set ordered {}
    foreach leaf $group_order {
        foreach unit [dict get $groups $leaf] {
            lappend ordered {*}$unit
        }
    }
    return $ordered
}

set reorder_before 0
set reorder_after 0
set reorder_dropped 0
for {set chain 0} {$chain < 20} {incr chain} {
    set elements [trace_chain $block $chain]
    set count [llength $elements]
    incr reorder_before [leaf_changes $elements]

    set new_order {}
    set run {}
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $elements $index]
        set anchor [expr {$index == 0 || $index == $count - 1}]
        foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
            if {$neighbour >= 0 && $neighbour < $count
                    && [string match DLL* [[[lindex $elements $neighbour] getMaster] getName]]} {
                set anchor 1
            }
        }
        if {$anchor} {
            lappend new_order {*}[reorder_run $run] $inst
            set run {}
        } else {
            lappend run $inst
        }
    }
    lappend new_order {*}[reorder_run $run]
    if {[llength $new_order] != $count} {
        error "scan reorder: chain $chain has $count elements, reordered [llength $new_order]"
    }

    # Each scan input moves to its new predecessor's output
    for {set index 1} {$index < $count} {incr index} {
        set inst [lindex $new_order $index]
        set previous [lindex $new_order [expr {$index - 1}]]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set input [$inst findITerm D]
        } else {
            set input [$inst findITerm SI]
        }
        set target [scan_output_net $previous]
        set old [$input getNet]
        if {$old eq $target} {
            continue
        }
        $input disconnect
        $input connect $target
        incr reorder_dropped [drop_unloaded $old]
    }

    set traced [trace_chain $block $chain]
    if {[llength $traced] != $count || [lindex $traced end] ne [lindex $elements end]} {
        error "scan reorder: chain $chain traces [llength $traced] of $count elements after the reorder"
    }
    incr reorder_after [leaf_changes $traced]
}
puts "scan reorder: leaf changes along the chains $reorder_before before, $reorder_after after; $reorder_dropped buffers dropped"
