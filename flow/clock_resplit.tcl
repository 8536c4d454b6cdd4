# Clock nets that the clock skew stage's port skew step made slow or wide,
# split once more
#
# That step hangs leaf buffers on ancestor nets. In R25 it moved four
# buffers that clock parser port registers onto a trunk whose driver stood
# 60 to 90 um east of them: 7 loads over 185 um, which read 80.2 ps at
# sign-off's slow corner against 75, and 71.3 ps at the typical corner
# against the SDC's 45 on clock paths. The tree stage splits after its own
# port skew step (flow/clock_split.tcl); the same splits, by copies that
# add no level, follow this one. The session reads the constraints as the
# tree stage does, with no reference pin, since the splits' calls to
# sta::network_changed leave a session whose port delays name a reference
# pin without paths; the clock repair stage reads them afresh, so its
# port budgets and hold repair see the split tree.
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/4_2_skew.odb
source $flow_dir/constraints.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# New names follow the tree stage's: clock_split_ROUND_N with N above
# every N there
set split_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_split_\d+_(\d+)$} [$inst getName] -> number]} {
        set split_buffers [expr {max($split_buffers, $number + 1)}]
    }
}
set split_pass "clock skew stage's port skew step"
source $flow_dir/clock_split.tcl
global_connect
detailed_placement

# Trunks made by the splits get the tree stage's double-spacing rule on
# M5 to M7, as every other trunk above the leaves has
set ndr [$block findNonDefaultRule clock_trunk]
if {$ndr eq "NULL"} {
    error "clock split: no clock_trunk rule in the database"
}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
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
puts "$trunks new clock trunk nets under the double-spacing rule"

# Port registers' offsets from their clock's mean arrival on the split
# tree, reported only: sign-off judges them after routing
set ::port_skew_report_only 1
source $flow_dir/port_skew.tcl

write_db $build/4_3_split.odb
