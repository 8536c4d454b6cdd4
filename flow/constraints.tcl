# Constraints and wire parasitics for a stage that times the design

# A constraint that names nothing or leaves an endpoint open stops the flow
utl::teeStringBegin
read_sdc $flow_dir/ultx.sdc
check_setup -verbose
set constraint_log [utl::teeStringEnd]
if {[regexp -line {(not found|Warning|WARNING).*$} $constraint_log problem]} {
    error "constraints: $problem"
}

# Every path between the two clocks must end in one of the crossing bounds
foreach {launch capture} {core_clk out_clk out_clk core_clk} {
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_path_delay]} {
            error "constraints: unbounded crossing from $launch to [get_full_name [[$path_end vertex] pin]]"
        }
    }
}

source $platform_dir/setRC.tcl
