# Fill, final database, DEF, netlist and parasitics
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

# The ECO's database, or another stage's where a run leaves the ECO out
set source_stage 5_3_eco
if {[info exists ::env(ULTX_FINAL_SOURCE)]} {
    set source_stage $::env(ULTX_FINAL_SOURCE)
}
read_db $build/$source_stage.odb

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
