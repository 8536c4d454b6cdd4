# Boxes of the placed design for flow/image.py: die, keep-out, macros, cells by unit.
# IMAGE_HIGHLIGHT, a glob on instance names, draws the cells it matches in black.
source [file dirname [info script]]/settings.tcl
set highlight [expr {[info exists ::env(IMAGE_HIGHLIGHT)] ? $::env(IMAGE_HIGHLIGHT) : ""}]
# IMAGE_HIGHLIGHT_NETS names a file of net names, one a line: the cells on
# those nets are drawn in black too
set highlight_cells {}
if {[info exists ::env(IMAGE_HIGHLIGHT_NETS)]} {
    set stream [open $::env(IMAGE_HIGHLIGHT_NETS)]
    set net_names [split [string trim [read $stream]] \n]
    close $stream
}

read_db $build/$::env(IMAGE_STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[info exists net_names]} {
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "image: net $name not found"
        }
        foreach iterm [$net getITerms] {
            dict set highlight_cells [[$iterm getInst] getName] 1
        }
    }
}
set file [open $build/$::env(IMAGE_STAGE).boxes w]
proc emit {kind box} {
    global file dbu
    puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

emit die [$block getDieArea]
foreach blockage [$block getBlockages] {
    emit keepout [$blockage getBBox]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        emit macro [$inst getBBox]
    } elseif {[$master getType] eq "CORE"} {
        if {($highlight ne "" && [string match $highlight [$inst getName]]) || [dict exists $highlight_cells [$inst getName]]} {
            emit highlight [$inst getBBox]
        } else {
            emit [lindex [split [$inst getName] /] 0] [$inst getBBox]
        }
    }
}
close $file
