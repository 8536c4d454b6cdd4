# Floorplan: outline, keep-out, rows and tracks
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $sram_lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design ultx

# Areas that size the outline
set utilization 0.48
set aspect 1.5
set macro_halo 2.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# The keep-out is a twelfth of the core, so the free area is 11/12 of the
# core less the macros and their halos. The macros sit on the core's
# edges, where part of each halo ring lies outside the core, so this first
# estimate counts whole rings and sizes the core a little large. The
# frozen outline is given in ULTX_CORE_SIZE instead.
set needed [expr {$cell_area / $utilization + $macro_area + $halo_area}]
set core_area [expr {$needed * 12.0 / 11.0}]
set width_grid 0.108
set height_grid 0.54
set die_margin 1.08
if {[info exists ::env(ULTX_CORE_SIZE)] && $::env(ULTX_CORE_SIZE) ne ""} {
    lassign $::env(ULTX_CORE_SIZE) core_width core_height
} else {
    set core_height [expr {sqrt($core_area / $aspect)}]
    set core_width [expr {$core_height * $aspect}]
    set core_width [expr {round($core_width / $width_grid) * $width_grid}]
    set core_height [expr {round($core_height / $height_grid) * $height_grid}]
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_margin + $core_width}]
set core_y1 [expr {$die_margin + $core_height}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

# North-east keep-out for the aging and thermal monitor. It reaches the
# die edge, and takes a quarter of the core width and a third of its
# height, snapped out to whole rows and sites.
set row_height 0.27
set site_width 0.054
set keepout_x0 [expr {$core_x1 - ceil($core_width / 4.0 / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y1 - ceil($core_height / 3.0 / $row_height) * $row_height}]
set keepout [list $keepout_x0 $keepout_y0 $die_width $die_height]
set box [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

# Rows stop at the keep-out's west edge, and one row short of its south
# edge, so that no rail has to run along the blocked M1 and M2.
set row_limit [expr {[lindex $box 1] - round($row_height * $dbu)}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $row_limit || [$row_box xMin] >= [lindex $box 0]} {
        continue
    }
    set name [$row getName]
    set origin [$row getOrigin]
    set site_object [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([lindex $box 0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites $spacing
}

# One tie cell for every constant pin, next to it
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Record the sizing for the floorplan check
odb::dbDoubleProperty_create $block ultx_floorplan_cell_area $cell_area
puts [format "cell area %.1f um2, macros %.1f um2, halos %.1f um2" $cell_area $macro_area $halo_area]
puts [format "core %.2f x %.2f um (%.0f um2), keep-out from (%.2f %.2f)" $core_width $core_height [expr {$core_width * $core_height}] $keepout_x0 $keepout_y0]
set free [expr {$core_width * $core_height - ($core_x1 - $keepout_x0) * ($core_y1 - $keepout_y0) - $macro_area - $halo_area}]
puts [format "utilization over the free area with whole halo rings %.1f%%" [expr {100.0 * $cell_area / $free}]]

# Constraints must hold on the netlist before any placement
source $flow_dir/constraints.tcl

write_db $build/2_1_floorplan.odb
