# Pin placement by edge
source [file dirname [info script]]/settings.tcl

read_db $build/2_2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spans that the macros and the keep-out leave free
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
set west_top [$die yMax]
set north_left [$die xMin]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match u_store/u_ack/u_macro $name]} {
        set west_top [$box yMin]
    }
    if {[string match u_encoder/u_rel*/u_macro $name]} {
        set north_left [$box xMax]
    }
}
set margin [expr {4 * $dbu}]
set west [format "left:%.3f-%.3f" [expr {([$die yMin] + $margin) / double($dbu)}] [expr {($west_top - $margin) / double($dbu)}]]
set east [format "right:%.3f-%.3f" [expr {([$die yMin] + $margin) / double($dbu)}] [expr {([$keepout yMin] - $margin) / double($dbu)}]]
set north [format "top:%.3f-%.3f" [expr {($north_left + $margin) / double($dbu)}] [expr {([$keepout xMin] - $margin) / double($dbu)}]]

set west_pins {}
set east_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        pkt_* - sch_* - core_rst_n {
            lappend west_pins $name
        }
        ifft_* - out_clk - out_rst_n {
            lappend east_pins $name
        }
        core_clk - stat_* - scan_* {
            lappend north_pins $name
        }
        default {
            error "no edge for pin $name"
        }
    }
}

# The packet port and the stream face the parser and the stream buffer,
# the IFFT stream leaves beside the readout, and the clock, status and
# test pins sit over the encoder.
set_io_pin_constraint -pin_names $west_pins -region $west
set_io_pin_constraint -pin_names $east_pins -region $east
set_io_pin_constraint -pin_names $north_pins -region $north
place_pins -hor_layers M4 -ver_layers M5

write_db $build/2_3_pins.odb
