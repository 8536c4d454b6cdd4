# ULTX timing models against the full timing of the final layout
set tolerance [expr {[info exists ::env(MODEL_TOLERANCE)] ? $::env(MODEL_TOLERANCE) : 2.0}]
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

# Port groups by interface, and the figures each model is held to. The
# slow model carries the latest clock-to-output and the fast one the
# earliest, so output setup is compared at the slow corner and output
# hold at the fast one; input setup and hold at both.
set groups {
    pkt_in {pkt_data[*] pkt_last pkt_valid}
    sch_in {sch_tdata[*] sch_tlast sch_tvalid}
    ifft_in {ifft_tready}
    scan_in {scan_in[*]}
    pkt_out {pkt_ready}
    sch_out {sch_tready}
    ifft_out {ifft_tdata[*] ifft_tuser[*] ifft_tlast ifft_tvalid}
    stat_out {stat_*}
    scan_out {scan_out[*]}
}
set output_compared {slow max fast min}

# Session of one side: the full layout, or the model in a wrapper
if {[info exists ::env(MODEL_CHECK_SESSION)]} {
    source $root/flow/settings.tcl
    lassign $::env(MODEL_CHECK_SESSION) side corner mode
    set figures_file $::env(MODEL_CHECK_FIGURES)
    set wrapper_file $::env(MODEL_CHECK_WRAPPER)
    set periods [dict get {func {core_clk 943 out_clk 2034} shift {core_clk 10000 out_clk 10000}} $mode]

    if {$side eq "full"} {
        define_corners $corner
        foreach library [dict get $corner_libs $corner] {
            read_liberty [timing_liberty $library]
        }
        read_db $::env(ULTX_LAYOUT)

        # The model's own constraints: zero port delays on the clock ports,
        # no driver, this corner's derates. Loads come before parasitics.
        foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_ROLE $corner ULTX_TIMING_MODEL 1 clock_tree_built 1] {
            set ::$name $value
        }
        read_sdc $root/flow/ultx.sdc
        read_spef $::env(ULTX_SPEF)

        # Wrapper around the model, with the layout's ports
        set widths {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            set index -1
            regexp {^(\w+)\[(\d+)\]$} $name -> name index
            if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
                dict set widths $name $index
            }
            dict set directions $name [string tolower [$bterm getIoType]]
        }
        set wrapper [open $wrapper_file w]
        puts $wrapper "module ultx_wrapper ([join [dict keys $widths] {, }]);"
        dict for {name index} $widths {
            puts $wrapper "  [dict get $directions $name] [expr {$index >= 0 ? "\[$index:0\] " : ""}]$name;"
        }
        puts $wrapper "  ultx u_block ([join [lmap name [dict keys $widths] {string cat ".$name\($name\)"}] {, }]);"
        puts $wrapper "endmodule"
        close $wrapper
    } else {
        read_liberty $::env(MODEL_CHECK_LIBERTY)
        read_verilog $wrapper_file
        link_design ultx_wrapper
        dict for {clock period} $periods {
            create_clock -name $clock -period $period [get_ports $clock]
        }
        set_propagated_clock [all_clocks]
        set_clock_uncertainty -setup 28 [all_clocks]
        set_clock_uncertainty -hold 8 [all_clocks]
        set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports {scan_en scan_mode}]
        set_input_delay -clock core_clk 0 [get_ports {pkt_data[*] pkt_last pkt_valid sch_tdata[*] sch_tlast sch_tvalid scan_in[*]}]
        set_output_delay -clock core_clk 0 [get_ports {pkt_ready sch_tready stat_* scan_out[*]}]
        set_input_delay -clock out_clk 0 [get_ports ifft_tready]
        set_output_delay -clock out_clk 0 [get_ports {ifft_tdata[*] ifft_tuser[*] ifft_tlast ifft_tvalid}]
        set_load 5 [all_outputs]
    }

    # Worst setup and hold slack of each group, in ps
    set figures {}
    dict for {group patterns} $groups {
        set ports [get_ports $patterns]
        set direction [expr {[string match *_in $group] ? "-from" : "-to"}]
        foreach path_side {max min} {
            set worst ""
            foreach path_end [find_timing_paths $direction $ports -path_delay $path_side -group_path_count 1 -endpoint_path_count 1] {
                set slack [expr {[$path_end slack] / 1e-12}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set figures $group $path_side $worst
        }
    }
    set output [open $figures_file w]
    puts $output $figures
    close $output
    exit 0
}

# Lines go to the log and, when ULTX_REPORT names a file, to that report
set report_file ""
if {[info exists ::env(ULTX_REPORT)]} {
    set report_file [open $::env(ULTX_REPORT) w]
}
proc say {line} {
    global report_file
    puts $line
    if {$report_file ne ""} {
        puts $report_file $line
        flush $report_file
    }
}

# Inputs
set missing {}
foreach {variable what} {ULTX_BUILD "build folder" ULTX_LAYOUT "final database" ULTX_SPEF "parasitics" ULTX_VIEWS "views folder"} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        lappend missing "$what ($variable)"
    }
}
foreach corner {slow fast} {
    foreach mode {func shift} {
        set liberty [file join $::env(ULTX_VIEWS) ultx_${mode}_${corner}.lib]
        if {![file isfile $liberty]} {
            lappend missing $liberty
        }
    }
}
if {[llength $missing]} {
    say "FAIL inputs missing: [join $missing {, }]"
    exit 1
}

# Both sides of each corner and mode, each in a session of its own
set work [file join $::env(ULTX_BUILD) reports check_models]
file mkdir $work
set failed 0
foreach corner {slow fast} {
    foreach mode {func shift} {
        set wrapper $work/wrapper_${corner}_${mode}.v
        set figures {}
        foreach side {full model} {
            set file $work/${side}_${corner}_${mode}.txt
            file delete $file
            set ::env(MODEL_CHECK_SESSION) "$side $corner $mode"
            set ::env(MODEL_CHECK_FIGURES) $file
            set ::env(MODEL_CHECK_WRAPPER) $wrapper
            set ::env(MODEL_CHECK_LIBERTY) [file join $::env(ULTX_VIEWS) ultx_${mode}_${corner}.lib]
            set tool [expr {$side eq "full" ? [list openroad -no_init -no_splash -threads [ord::thread_count] -exit] : [list sta -no_init -no_splash -exit]}]
            if {[catch {exec {*}$tool $script >@ stdout 2>@ stderr}] || ![file isfile $file]} {
                say "FAIL $corner $mode: the $side session did not finish"
                set failed 1
                continue
            }
            set input [open $file]
            dict set figures $side [read $input]
            close $input
        }
        if {[dict size $figures] != 2} continue

        dict for {group patterns} $groups {
            set sides [expr {[string match *_in $group] ? {max min} : [dict get $output_compared $corner]}]
            foreach path_side $sides {
                set full [dict get $figures full $group $path_side]
                set model [dict get $figures model $group $path_side]
                set check [expr {$path_side eq "max" ? "setup" : "hold"}]
                if {$full eq "" && $model eq ""} {
                    say [format "FAIL %-5s %-5s %-9s %-5s no path on either side" $corner $mode $group $check]
                    set failed 1
                    continue
                }
                if {$full eq "" || $model eq ""} {
                    say [format "FAIL %-5s %-5s %-9s %-5s full %s, model %s" $corner $mode $group $check \
                        [expr {$full eq "" ? "no path" : [format %.2f $full]}] [expr {$model eq "" ? "no path" : [format %.2f $model]}]]
                    set failed 1
                    continue
                }
                set difference [expr {$model - $full}]
                set pass [expr {abs($difference) <= $tolerance}]
                if {!$pass} {
                    set failed 1
                }
                say [format "%-4s %-5s %-5s %-9s %-5s full %8.2f ps, model %8.2f ps, difference %+6.2f ps" \
                    [expr {$pass ? "PASS" : "FAIL"}] $corner $mode $group $check $full $model $difference]
            }
        }
    }
}
if {$failed} {
    say "FAIL timing models differ from the full timing by more than [format %.1f $tolerance] ps, or were not compared"
    exit 1
}
say "PASS timing models within [format %.1f $tolerance] ps of the full timing at both corners in both modes"
