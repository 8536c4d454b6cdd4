# Hand-off constraints or timing model of the final layout, one corner
# and one mode a session
source [file dirname [info script]]/settings.tcl
set corner $::env(ULTX_VIEW_CORNER)
set mode $::env(ULTX_VIEW_MODE)
set view $::env(ULTX_VIEW)
set views $build/views
file mkdir $views

# Only this corner's Liberty is loaded. With both, the fast model got the
# slow corner's clock-to-output delays.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty [timing_liberty $lib]
}
read_db $build/final.odb

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner

# Constraints as sign-off reads them at this corner, written out flat
if {$view eq "constraints"} {
    read_spef $build/final.spef
    read_sdc $flow_dir/ultx.sdc
    write_sdc -no_timestamp $views/ultx_${mode}_${corner}.sdc
    exit
}

# Timing model
# The SDC comes before the parasitics, because a load set after them is
# timed wrongly until they are read again.
set ::ULTX_TIMING_MODEL 1
read_sdc $flow_dir/ultx.sdc
read_spef $build/final.spef
set_cmd_units -time ps -capacitance fF

# write_timing_model leaves out every derate, so its tables only give the
# model's structure. Each value is then measured again on the full timing
# with the derates of this corner.
set raw_model $views/ultx_${mode}_${corner}.raw.lib
write_timing_model -library_name ultx_${mode}_${corner} -cell_name ultx $raw_model
set ps 1e-12
set model {}

proc clock_edge_time {tag} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} $tag -> clock mark]} {
        error "views: no clock in path tag $tag"
    }
    return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
}

# Setup and hold of each input against each capturing clock edge, the
# worst over its endpoints, measured from the ideal edge at the clock port
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} {
        foreach data_edge {rise fall} {
            foreach path_end [find_timing_paths -${data_edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                set capture [$path_end target_clk_edge]
                set clock [get_name [$capture clock]]
                set type [expr {$side eq "max" ? "setup" : "hold"}]_[expr {[$capture transition] eq "^" ? "rising" : "falling"}]
                set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                if {$side eq "max"} {
                    set value [expr {($data + [$path_end margin] - [$path_end target_clk_delay]) / $ps}]
                } else {
                    set value [expr {([$path_end target_clk_delay] + [$path_end margin] - $data) / $ps}]
                }
                set key [list $name $type $clock $data_edge]
                if {![dict exists $model $key] || $value > [dict get $model $key]} {
                    dict set model $key $value
                }
            }
        }
    }
}

# Clock insertion at the register clock pins, earliest and latest, from
# the arrivals that the input paths above have brought up to date
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set vertex [lindex [$pin vertices] 0]
        foreach pin_edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $pin_edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    lassign [clock_edge_time [$path tag]] source source_edge edge_time
                    if {$source ne $name} continue
                    set key [list $name ${side}_clock_tree_path $name $source_edge]
                    set latency [expr {([$path arrival] - $edge_time) / $ps}]
                    if {![dict exists $model $key] || ($side eq "min" ? $latency < [dict get $model $key] : $latency > [dict get $model $key])} {
                        dict set model $key $latency
                    }
                }
                $paths finish
            }
        }
    }
}

# Clock-to-output at each load of the model's tables. The slow model
# carries the latest arrival, for setup at the chip, and the fast model
# the earliest, for hold. write_timing_model has left loads of its own on
# the outputs, so the parasitics are read again for every load, the first
# too.
set output_side [dict get {slow max fast min} $corner]
set loads {1.44 5.76 23.04 92.16}
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $build/final.spef
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach data_edge {rise fall} {
            set path_end [lindex [find_timing_paths -${data_edge}_to $port -path_delay $output_side] 0]
            if {$path_end eq "" || ![$path_end is_output_delay]} continue
            lassign [clock_edge_time [[[$path_end path] start_path] tag]] clock launch edge_time
            set key [list $name [dict get {rise rising_edge fall falling_edge} $launch] $clock $data_edge]
            dict lappend model $key [format %.5f [expr {([$path_end data_arrival_time] - $edge_time) / $ps}]]
        }
    }
}

# Rewrite the raw model with the measured values. A table that has no
# measured value, or a measured arc that the raw model lacks, stops the
# view. The timer adds an output pin's own capacitance to the load that
# it looks up, so the clock-to-output tables are indexed by the measured
# load plus that capacitance.
set table_edges {
    rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall
}
set used {}
set source [open $raw_model]
set target [open $views/ultx_${mode}_${corner}.lib w]
while {[gets $source line] >= 0} {
    if {[info exists skip_table]} {
        if {![regexp {^\s*\}} $line]} {
            continue
        }
        unset skip_table
    }
    if {[regexp {^\s*library\s*\(} $line]} {
        set line "library (ultx_${mode}_${corner}) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set arc_pin $pin
        set pin_capacitance 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> capacitance]} {
        set pin_capacitance $capacitance
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        if {[string match *clock_tree_path $type]} {
            set related $arc_pin
        }
    } elseif {[regexp {^(\s*)(\w+)\((\w+)\)\s*\{} $line -> indent table template]} {
        set edge ""
        if {[dict exists $table_edges $table]} {
            set edge [dict get $table_edges $table]
            set key [list $arc_pin $type $related $edge]
            if {![dict exists $model $key]} {
                error "views: no measured value for $key"
            }
            dict set used $key 1
            set values [dict get $model $key]
            if {$template ne "scalar"} {
                if {[llength $values] != [llength $loads]} {
                    error "views: [llength $values] loads measured for $key"
                }
                puts $target $line
                puts $target "$indent  index_1(\"[join [lmap load $loads {format %.5f [expr {$load + $pin_capacitance}]}] {, }]\");"
                puts $target "$indent  values(\"[join [lmap value $values {format %.5f $value}] {, }]\");"
                set skip_table 1
                continue
            }
        }
    } elseif {[regexp {^(\s*)values\("[^"]*"\);} $line -> indent] && $edge ne ""} {
        set line "${indent}values(\"[format %.5f [dict get $model $key]]\");"
    }
    puts $target $line
}
close $source
close $target
foreach key [dict keys $model] {
    if {![dict exists $used $key]} {
        error "views: the raw model has no arc for $key"
    }
}
file delete $raw_model
puts "views: ultx_${mode}_${corner}.lib with [dict size $used] measured arcs"
