# ULTX abstract LEF against the final layout
set results {}
set report_file ""
if {[info exists ::env(ULTX_REPORT)]} {
    set report_file [open $::env(ULTX_REPORT) w]
}
proc report {name pass detail} {
    global results report_file
    lappend results $pass
    set line [format "%-4s %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    puts $line
    if {$report_file ne ""} {
        puts $report_file $line
        flush $report_file
    }
}
proc finish {} {
    global results
    if {[llength $results] == 0 || 0 in $results} {
        puts "FAIL abstract LEF"
        exit 1
    }
    puts "PASS abstract LEF"
    exit 0
}

# Boxes as {x0 y0 x1 y1} in database units
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc inside {box outer} {
    lassign $box x0 y0 x1 y1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * double(max(0, min($ay1, $by1) - max($ay0, $by0)))}
}
proc area {box} {
    lassign $box x0 y0 x1 y1
    expr {double($x1 - $x0) * ($y1 - $y0)}
}

# Inputs
foreach {variable what} {ULTX_LAYOUT "final database" ULTX_LEF "abstract LEF"} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        report inputs 0 "$what ($variable) missing"
        finish
    }
}
read_db $::env(ULTX_LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
read_lef -library $::env(ULTX_LEF)
set master [[ord::get_db] findMaster ultx]
if {$master eq "NULL"} {
    report inputs 0 "no macro ultx in $::env(ULTX_LEF)"
    finish
}

# Outline
set die [corners [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set width [$master getWidth]
set height [$master getHeight]
set origin [$master getOrigin]
set pass [expr {$width == $die_x1 - $die_x0 && $height == $die_y1 - $die_y0 && $origin eq "0 0" && $die_x0 == 0 && $die_y0 == 0}]
report outline $pass [format "LEF %.3f x %.3f um, layout %.3f x %.3f um" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
    [expr {double($die_x1 - $die_x0) / $dbu}] [expr {double($die_y1 - $die_y0) / $dbu}]]

# Pins: the same names, directions and shapes in both, each signal pin
# on the edge and layer that the floorplan gives its interface
proc shapes_of_bterm {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[corners $box]]
        }
    }
    lsort $shapes
}
proc shapes_of_mterm {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[corners $box]]
        }
    }
    lsort $shapes
}
set problems {}
set counts {}
set bterm_names {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend bterm_names $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend problems "$name missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        lappend problems "$name is [$mterm getIoType] [$mterm getSigType] in the LEF"
    }
    set shapes [shapes_of_bterm $bterm]
    if {$shapes ne [shapes_of_mterm $mterm]} {
        lappend problems "$name shapes differ"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        if {$layers ne "M9"} {
            lappend problems "$name on $layers"
        }
        dict incr counts "$name M9" [llength $shapes]
        continue
    }
    switch -glob -- $name {
        pkt_* - sch_* - core_rst_n {
            set wanted {west M4}
        }
        ifft_* - out_clk - out_rst_n {
            set wanted {east M4}
        }
        default {
            set wanted {north M5}
        }
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set side inside
        if {$x0 == $die_x0} {
            set side west
        } elseif {$x1 == $die_x1} {
            set side east
        } elseif {$y1 == $die_y1} {
            set side north
        } elseif {$y0 == $die_y0} {
            set side south
        }
        if {[list $side $layer] ne $wanted} {
            lappend problems "$name on $side $layer"
        }
        dict incr counts "$side $layer"
    }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni $bterm_names} {
        lappend problems "[$mterm getName] only in the LEF"
    }
}
set summary [join [lmap {key count} $counts {string cat "$count $key"}] {, }]
report pins [expr {[llength $problems] == 0}] "[llength $bterm_names] pins; shapes: $summary[expr {[llength $problems] ? "; [llength $problems] wrong, first: [lrange $problems 0 4]" : ""}]"

# Keep-out: nothing of the block on the layers below M5, in the layout or
# in the LEF's obstructions, and those above M5 covered
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [corners [$blockage getBBox]]
    }
}
if {$keepout eq ""} {
    report keepout 0 "no hard placement blockage in the layout"
    finish
}
set low_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getName] eq "M5"} {
        break
    }
    lappend low_layers [$layer getName]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[overlap [corners [$inst getBBox]] $keepout] > 0} {
        lappend intruders [$inst getName]
    }
}
set wire_paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire_paths begin $wire
        while {[$wire_paths getNextPath $wire_path]} {
            while {[$wire_paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[overlap [corners $shape] $keepout] == 0} {
                    continue
                }
                set layers [list [[odb::dbWirePathShape_layer_get $path_shape] getName]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                }
                foreach layer $layers {
                    if {$layer in $low_layers} {
                        lappend intruders "[$net getName] on $layer"
                    }
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $low_layers && [overlap [corners $sbox] $keepout] > 0} {
                lappend intruders "[$net getName] on [$layer getName]"
            }
        }
    }
}
report keepout_layout [expr {[llength $intruders] == 0}] [format "%.3f %.3f %.3f %.3f um, %d cells or wires below M5 inside%s" \
    {*}[lmap value $keepout {expr {double($value) / $dbu}}] [llength $intruders] \
    [expr {[llength $intruders] ? ", first: [lrange $intruders 0 4]" : ""}]]

# Obstructions: on every layer from M1 to M7, the outline covered without
# overlap, less the keep-out below M5
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [corners $box]
}
set problems {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set wanted [area $die]
    if {$layer in $low_layers} {
        set wanted [expr {$wanted - [area $keepout]}]
    }
    set covered 0.0
    foreach box $boxes {
        set covered [expr {$covered + [area $box]}]
        if {![inside $box $die]} {
            lappend problems "$layer beyond the outline"
        }
        if {$layer in $low_layers && [overlap $box $keepout] > 0} {
            lappend problems "$layer over the keep-out"
        }
    }
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            if {[overlap [lindex $boxes $i] [lindex $boxes $j]] > 0} {
                set covered -1
            }
        }
    }
    if {$covered != $wanted} {
        lappend problems [format "%s covers %.1f of %.1f um2" $layer [expr {$covered / $dbu / $dbu}] [expr {$wanted / $dbu / $dbu}]]
    }
}
report obstructions [expr {[llength $problems] == 0}] "M1 to M4 cover the outline less the keep-out, M5 to M7 all of it[expr {[llength $problems] ? "; wrong: [lrange $problems 0 4]" : ""}]"

finish
