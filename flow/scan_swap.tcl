# Scan flop swap: DFFHQN to SDFH, before placement
source [file dirname [info script]]/settings.tcl

read_db $build/2_4_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SE joins scan_en now; SI closes on the flop's own QN until the chains
# are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set q_net [[$inst findITerm QN] getNet]
    } elseif {[regexp {^DFFHQx4_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        # A Q flop becomes SDFHx4 with an inverter behind its QN, so the
        # net it drove keeps its polarity.
        set scan_master [$db findMaster SDFHx4_ASAP7_75t_$vt]
        set q_net [[$inst findITerm Q] getNet]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] [$inst getName]_q_inverter]
        set qn_net [odb::dbNet_create $block [$inst getName]_qn]
        [$inverter findITerm Y] connect $q_net
        [$inverter findITerm A] connect $qn_net
        set q_net $qn_net
        incr inverted
    } else {
        continue
    }
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block [$inst getName]_unused]
    }
    # odb swaps only between masters with the same pins, so the scan flop
    # replaces the plain one under the same name.
    set name [$inst getName]
    set d_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D] connect $d_net
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm QN] connect $q_net
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $q_net
    incr swapped
}
global_connect
puts "swapped $swapped flops to SDFH, $inverted of them behind an inverter"

write_db $build/2_5_scan.odb
