# Fill, final database, DEF, netlist and parasitics
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/5_2_route.odb

# Plain fill only: decap cells placed after routing can break spacing to wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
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
