# Fill, final database, DEF, netlist and parasitics
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

# The slew ECO's database, or another stage's where a run leaves it out
set source_stage 5_5_resize
if {[info exists ::env(ULTX_FINAL_SOURCE)]} {
    set source_stage $::env(ULTX_FINAL_SOURCE)
}
read_db $build/$source_stage.odb
set block [ord::get_db_block]

# A net named like an instance breaks the Verilog netlist (a signal and a
# cell of one name). The clock tree stage of run R09 gave its split nets
# their buffers' names; such a net is renamed here.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new ${name}_net
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
}
puts "$renamed nets renamed apart from instances"

# Plain fill only, in each Vt so that every implant gap closes. Decap
# cells placed after routing can break spacing to wires.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp -line {(ERROR|WARNING).*$} $placement_log problem]} {
    error "placement: $problem"
}

# Database and DEF before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# Parasitics for the hand-off and the project's own checks
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
