# Boxes of the placed design for flow/image.py: die, keep-out, macros, cells by unit.
# IMAGE_HIGHLIGHT, a glob on instance names, draws the cells it matches in black.
source [file dirname [info script]]/settings.tcl
set highlight [expr {[info exists ::env(IMAGE_HIGHLIGHT)] ? $::env(IMAGE_HIGHLIGHT) : ""}]

read_db $build/$::env(IMAGE_STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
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
        if {$highlight ne "" && [string match $highlight [$inst getName]]} {
            emit highlight [$inst getBBox]
        } else {
            emit [lindex [split [$inst getName] /] 0] [$inst getBBox]
        }
    }
}
close $file
