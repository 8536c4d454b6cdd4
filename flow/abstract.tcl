# Abstract LEF of the final layout
source [file dirname [info script]]/settings.tcl

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/views
set raw_lef $build/views/ultx.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# The keep-out in um
set keepout {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
if {[llength $keepout] != 4} {
    error "abstract: no keep-out blockage in the database"
}

# The bloated abstract covers each occupied layer over the bounding box
# of its shapes, which is widened here to the whole outline. Below M5 the
# keep-out belongs to the chip's monitor, so it is cut out of those
# obstructions, and the layers above stay covered, since the block's grid
# and routing cross it there.
set die [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq "M5"} {
        break
    }
    lappend open_layers [$layer getName]
}

proc cut_rect {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    set hx0 [expr {max($hx0, $x0)}]
    set hy0 [expr {max($hy0, $y0)}]
    set hx1 [expr {min($hx1, $x1)}]
    set hy1 [expr {min($hy1, $y1)}]
    if {$hx0 >= $hx1 || $hy0 >= $hy1} {
        return [list $rect]
    }
    set pieces {}
    foreach piece [list \
            [list $x0 $y0 $hx0 $y1] \
            [list $hx1 $y0 $x1 $y1] \
            [list $hx0 $y0 $hx1 $hy0] \
            [list $hx0 $hy1 $hx1 $y1]] {
        lassign $piece px0 py0 px1 py1
        if {$px0 < $px1 && $py0 < $py1} {
            lappend pieces $piece
        }
    }
    return $pieces
}

set source [open $raw_lef]
set target [open $build/views/ultx.lef w]
set in_obs 0
set cut 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set written 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
        if {$written} {
            continue
        }
        set pieces [list $outline]
        if {[lsearch -exact $open_layers $layer] >= 0} {
            set pieces [cut_rect $outline $keepout]
            incr cut
        }
        foreach piece $pieces {
            puts $target "${indent}RECT  [join [lmap value $piece {format %.3f $value}] { }] ;"
        }
        set written 1
        continue
    }
    puts $target $line
}
close $source
close $target
file delete $raw_lef
puts "abstract: keep-out [join $keepout { }] cut from $cut obstructions on [join $open_layers { }]"
