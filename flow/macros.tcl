# Macro placement from the data flow, taps, channels and unit regions
source [file dirname [info script]]/settings.tcl

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core and keep-out
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout_x0 [expr {[[$blockage getBBox] xMin] / double($dbu)}]
        set keepout_y0 [expr {[[$blockage getBBox] yMin] / double($dbu)}]
    }
}

# The nine macros by instance name
set patterns {
    rel  u_encoder/u_rel*/u_macro
    ack  u_store/u_ack/u_macro
    csi  u_store/u_csi/u_macro
    sch0 u_sch/u_sch0/u_macro
    sch1 u_sch/u_sch1/u_macro
    l0a  u_grid/u_l0a/u_macro
    l0b  u_grid/u_l0b/u_macro
    l1a  u_grid/u_l1a/u_macro
    l1b  u_grid/u_l1b/u_macro
}
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
dict for {key pattern} $patterns {
    set found {}
    foreach inst $blocks {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $key: [llength $found] instances match $pattern"
    }
    dict set macro $key [lindex $found 0]
    dict set width $key [expr {[[[lindex $found 0] getMaster] getWidth] / double($dbu)}]
    dict set height $key [expr {[[[lindex $found 0] getMaster] getHeight] / double($dbu)}]
}
if {[llength $blocks] != 9} {
    error "expected nine macros, found [llength $blocks]"
}

# Cell area of each unit, for the widths of the edge columns
set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    if {[string match u_grid/u_late/* [$inst getName]]} {
        set unit u_grid/u_late
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $unit_area $unit]} {
        set area [expr {$area + [dict get $unit_area $unit]}]
    }
    dict set unit_area $unit $area
}
proc area_of {units} {
    global unit_area
    set total 0.0
    foreach unit $units {
        if {[dict exists $unit_area $unit]} {
            set total [expr {$total + [dict get $unit_area $unit]}]
        }
    }
    return $total
}

# Layout plan
# Fakeram pins sit on the macro's west edge in R0 and on its east edge
# in MY. Macros of one unit stand in facing pairs around a channel that
# holds both wrappers and their hold buffers. The 256x128 macros form the
# south band in data-flow order (stream buffer, multiplexer, grid,
# readout) and the three smaller ones the north-west corner, with the
# reliability memory facing the encoder.
set halo 2.0
set pair_channel 16.0
set grid_channel 24.0
set density 0.48
set big_width [dict get $width sch0]
set big_height [dict get $height sch0]
set north_bottom [expr {$y1 - [dict get $height ack]}]

set parser_height [expr {$north_bottom - $halo - $y0}]
set parser_width [expr {max(12.0, [area_of u_parser] / $density / $parser_height)}]
set readout_height [expr {$keepout_y0 - $y0}]
# The readout's core side reads the layer-1 banks and sits in their
# channel with the grid; only the FIFO and the mapper need the east column.
set readout_width [expr {max(12.0, [area_of {u_fifo u_mapper}] / $density / $readout_height)}]

set sch0_x [expr {$x0 + $parser_width + $halo}]
set sch1_x [expr {$sch0_x + $big_width + $pair_channel}]
set l1b_x [expr {$x1 - $readout_width - $halo - $big_width}]
set l1a_x [expr {$l1b_x - $grid_channel - $big_width}]
set l0b_x [expr {$l1a_x - 2 * $halo - $big_width}]
set l0a_x [expr {$l0b_x - $grid_channel - $big_width}]
set ack_x $x0
set csi_x [expr {$ack_x + [dict get $width ack] + $pair_channel}]
set rel_x [expr {$csi_x + [dict get $width csi] + 2 * $halo}]

set plan [list \
    sch0 $sch0_x $y0 MY \
    sch1 $sch1_x $y0 R0 \
    l0a $l0a_x $y0 MY \
    l0b $l0b_x $y0 R0 \
    l1a $l1a_x $y0 MY \
    l1b $l1b_x $y0 R0 \
    ack $ack_x [expr {$y1 - [dict get $height ack]}] MY \
    csi $csi_x [expr {$y1 - [dict get $height csi]}] R0 \
    rel $rel_x [expr {$y1 - [dict get $height rel]}] MY]

# place_macro snaps the pins onto the M4 tracks, upwards, so a macro on
# the north edge steps down a track at a time until it fits the core.
foreach {key x y orient} $plan {
    set inst [dict get $macro $key]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    while {[[$inst getBBox] yMax] > [$core yMax]} {
        set y [expr {$y - 0.048}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -allow_overlap
    }
}

# Legal macros: inside the core, clear of the keep-out and of each other
# by their halos, and fixed
set keepout_box [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}]]
set halo_dbu [expr {round($halo * $dbu)}]
foreach key [dict keys $macro] {
    set inst [dict get $macro $key]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $key lies outside the core"
    }
    if {[$box xMax] > [lindex $keepout_box 0] && [$box yMax] > [lindex $keepout_box 1]} {
        error "macro $key enters the keep-out"
    }
    foreach other [dict keys $macro] {
        if {$other eq $key} {
            continue
        }
        set other_box [[dict get $macro $other] getBBox]
        if {[$box xMin] - $halo_dbu < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $halo_dbu
                && [$box yMin] - $halo_dbu < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $halo_dbu} {
            error "macro $key overlaps the halo of $other"
        }
    }
    $inst setPlacementStatus FIRM
    puts [format "%-5s %-28s %8.3f %8.3f %s" $key [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Unit regions, recorded for the floorplan check
# The parser feeds every unit, so it takes the middle of the block, above
# the multiplexer and the first grid channel. The west column and the
# SCH0-SCH1 channel are split at half the column's height: the stream
# buffer's port logic and wrappers below, the store's stream windows on
# their way to the multiplexer above. The late HARQ-ACK merge runs from
# the ACK memory to the grid banks, along the band under the north macros
# and into the grid channels, which other regions hold as well.
set south_top [expr {$y0 + $big_height + $halo}]
set band_top [expr {$y1 - [dict get $height rel] - $halo}]
set rel_east [expr {$rel_x + [dict get $width rel] + $halo}]
set middle [expr {($y0 + $north_bottom - $halo) / 2}]
set column_east [expr {$x0 + $parser_width}]
set sch_channel_west [expr {$sch0_x + $big_width + $halo}]
set sch_channel_east [expr {$sch1_x - $halo}]
set mux_west [expr {$sch1_x + $big_width + $halo}]
set grid_channels [list \
    [list [expr {$l0a_x + $big_width + $halo}] $y0 [expr {$l0b_x - $halo}] $south_top] \
    [list [expr {$l1a_x + $big_width + $halo}] $y0 [expr {$l1b_x - $halo}] $south_top]]
set regions [list \
    parser {u_parser} [list [list $mux_west $south_top [expr {$l0b_x - $halo}] $band_top]] \
    store {u_store} [list \
        [list [expr {$ack_x + [dict get $width ack] + $halo}] [expr {$north_bottom - $halo}] [expr {$csi_x - $halo}] $y1] \
        [list $column_east $south_top $mux_west $band_top] \
        [list $x0 $middle $column_east [expr {$north_bottom - $halo}]] \
        [list $sch_channel_west $middle $sch_channel_east $south_top]] \
    sch {u_sch} [list \
        [list $x0 $y0 $column_east $middle] \
        [list $sch_channel_west $y0 $sch_channel_east $middle]] \
    mux {u_mux} [list [list $mux_west $y0 [expr {$l0a_x - $halo}] $south_top]] \
    grid {u_grid u_readout} $grid_channels \
    late {u_grid/u_late} [concat [list [list $column_east $south_top $keepout_x0 $band_top]] $grid_channels] \
    readout {u_fifo u_mapper} [list \
        [list [expr {$l1b_x + $big_width + $halo}] $y0 $x1 [expr {$keepout_y0 - $halo}]] \
        [list [expr {$l1b_x - $halo}] $south_top [expr {$l1b_x + $big_width + $halo}] [expr {$keepout_y0 - $halo}]]] \
    encoder {u_encoder} [list \
        [list $rel_east $band_top $keepout_x0 $y1] \
        [list [expr {$l0b_x - $halo}] $south_top $keepout_x0 $band_top] \
        [list $keepout_x0 $south_top [expr {$l1b_x - $halo}] [expr {$keepout_y0 - $halo}]]]]
foreach {region units boxes} $regions {
    # The readout's and the stream buffer's boxes are columns and channels
    # at their minimum widths, so they cannot shrink to their logic.
    if {$region eq "late"} {
        set mode shared
    } else {
        set mode [expr {($region eq "readout" && $readout_width <= 12.0) || $region eq "sch"}]
    }
    odb::dbStringProperty_create $block ultx_region_$region [list $units $boxes [area_of $units] $mode]
    set area 0.0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set area [expr {$area + ($bx1 - $bx0) * ($by1 - $by0)}]
    }
    puts [format "region %-8s %7.0f um2 for %6.0f um2 of cells (%.0f%%)" $region $area [area_of $units] [expr {100.0 * [area_of $units] / $area}]]
}

# Rows are cut around the macro halos, and taps go every 25 um
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

write_db $build/2_2_macros.odb
