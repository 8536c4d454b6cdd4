# Clock tree and SRAM clock buffers
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/3_3_detail.odb
source $flow_dir/constraints.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_dont_use $dont_use

# The tree is routed on M5 to M7, whose resistance is far below the
# platform's estimate for clock wires, so the builder and every estimate
# after it use M5. The platform's setting comes back with the SDC.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# SRAM clock pins come off the tree here and get their own buffers after
# it. On the register tree the builder clocked them up to 150 ps early.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

# Tree in LVT buffers, leaves clustered to hold 45 ps at the slow corner.
# A leaf net runs on M2 to M4, so its cluster is kept to 20 um across: at
# 40 um, a run of an earlier version clustered five planner flops 26 um
# from the other eleven, and that leaf read 247 ps of slew at global route.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 20 \
    -distance_between_buffers 40 \
    -apply_ndr none \
    -repair_clock_nets

# Each SRAM clock pin gets its own buffer, tapped on the net that feeds
# the leaf buffer of one of its wrapper's registers, one level above it.
set wrapper_register {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set wrapper [file dirname [$inst getName]]
        if {![dict exists $wrapper_register $wrapper]} {
            dict set wrapper_register $wrapper $inst
        }
    }
}
set sram_buffers 0
foreach {sram gated_net} $sram_clocks {
    set wrapper [file dirname [$sram getName]]
    set register [dict get $wrapper_register $wrapper]
    set leaf_net [[$register findITerm CLK] getNet]
    set tap_net $leaf_net
    foreach iterm [$leaf_net getITerms] {
        set leaf [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$leaf getMaster] getName]]} {
            set tap_net [[$leaf findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] [string map {/ _} $wrapper]_sram_clock_buffer]
    set buffer_net [odb::dbNet_create $block [string map {/ _} $wrapper]_sram_clock]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $buffer_net
    [$sram findITerm clk] connect $buffer_net

    # Next to the clock pin, outside the halo; legalized below
    set pin_box [[$sram findITerm clk] getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - round(3.0 * $dbu)}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
}
puts "$sram_buffers SRAM clock buffers"

# The gates' own output drives the root of each gated tree, so each gate
# is sized up from the RTL's ICGx1.
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
    }
}

# Slow or wide clock nets are split (flow/clock_split.tcl)
set split_buffers 0
set split_pass "tree builder"
source $flow_dir/clock_split.tcl
global_connect
detailed_placement

# SRAMs ahead of their wrappers, free registers to the gated mean
# (flow/clock_latency.tcl)
source $flow_dir/clock_latency.tcl

# Port registers to within 25 ps of their clock's mean arrival
source $flow_dir/port_skew.tcl

# The port skew step hangs leaf buffers on ancestor nets, which can make
# those nets slow or wide again: in run R11 (whose step counted every flop
# as a port register) a trunk ended with 24 loads over 97 um and 159 ps
# on the M5 estimate. They are split once more, by copies, which add no
# level.
set split_pass "port skew step"
source $flow_dir/clock_split.tcl
global_connect
detailed_placement

# Trunks above the leaves get double spacing on M5 to M7
create_ndr -name clock_trunk -width *1 -spacing {M1 *1 M2 *1 M3 *1 M4 *1 M5 *2 M6 *2 M7 *2 M8 *1 M9 *1}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                set leaf 1
                break
            }
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "$trunks clock trunk nets under the double-spacing rule"

write_db $build/4_1_tree.odb
