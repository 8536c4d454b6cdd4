# ULTX clock slew at every pin of the clock tree, by corner and mode
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 45.0}]
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set sdc $root/flow/ultx.sdc

# Lines go to the log and, when ULTX_REPORT names a file, to that report,
# which each corner and mode appends to
set report_file ""
if {[info exists ::env(ULTX_REPORT)]} {
    if {![info exists ::env(CLOCK_SLEW_SESSION)]} {
        close [open $::env(ULTX_REPORT) w]
    }
    set report_file [open $::env(ULTX_REPORT) a]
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
foreach {variable what} {ULTX_BUILD "build folder" ULTX_LAYOUT "routed database" ULTX_SPEF "parasitics"} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        lappend missing "$what ($variable)"
    }
}
if {![file isfile $sdc]} {
    lappend missing $sdc
}
if {[llength $missing]} {
    say "FAIL inputs missing: [join $missing {, }]"
    exit 1
}

# Sign-off times each mode at each corner in a session of its own, with
# only that corner's Liberty loaded, so the script runs itself once for
# each pair.
if {![info exists ::env(CLOCK_SLEW_SESSION)]} {
    set failed {}
    foreach corner {slow typical fast} {
        foreach mode {func shift} {
            set ::env(CLOCK_SLEW_SESSION) "$corner $mode"
            if {[catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr}]} {
                lappend failed "$corner $mode"
            }
        }
    }
    unset ::env(CLOCK_SLEW_SESSION)
    if {[llength $failed]} {
        say "FAIL clock slew over [format %.0f $limit] ps or not measured in: [join $failed {, }]"
        exit 1
    }
    say "PASS clock slew within [format %.0f $limit] ps at the three corners in both modes"
    exit 0
}

source $root/flow/settings.tcl
lassign $::env(CLOCK_SLEW_SESSION) corner mode
say "== $corner corner, $mode mode"
# The typical corner's Liberty has the slow corner's names with TT for SS
if {$corner eq "typical"} {
    set libraries [lmap library [dict get $corner_libs slow] {string map {_SS_ _TT_} $library}]
} else {
    set libraries [dict get $corner_libs $corner]
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(ULTX_LAYOUT)
read_spef $::env(ULTX_SPEF)

# Mode and role as sign-off sets them, with the tree built
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_ROLE $corner SIGNOFF_CORNER [dict get {slow SS typical TT fast FF} $corner]] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source $sdc
set_cmd_units -time ps

# Parasitics on every clock net
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]

# The tree, from each clock's source port through buffers, inverters and
# clock gates to the clock pins that it ends on
proc pin_iterator_list {iterator} {
    set found {}
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}
proc outputs_of {inst} {
    lmap pin [pin_iterator_list [$inst pin_iterator]] {
        expr {[get_property $pin direction] eq "output" && [$pin net] ne "NULL" ? $pin : [continue]}
    }
}
set kinds {}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set kinds [get_full_name $source] [list $source port]
        lappend pending [[$source term] net]
    }
}
if {![llength $pending]} {
    say "FAIL $corner $mode: no clock source"
    exit 1
}
set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in {NULL {}} || [dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [pin_iterator_list [$net pin_iterator]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        set port [get_property $pin lib_pin_name]
        if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set kind buffer
            lappend pending {*}[lmap output [outputs_of $inst] {$output net}]
        } elseif {[string match ICG* $cell] && $port eq "CLK"} {
            set kind gate
            lappend pending {*}[lmap output [outputs_of $inst] {$output net}]
        } elseif {[regexp {^(DFF|SDF)} $cell]} {
            set kind flop
        } elseif {[regexp {^(DLL|DHL)} $cell]} {
            set kind latch
        } elseif {[string match fakeram* $cell]} {
            set kind sram
        } else {
            set kind other
        }
        dict set kinds [get_full_name $pin] [list $pin $kind]
        foreach output [expr {$kind in {buffer gate} ? [outputs_of $inst] : {}}] {
            dict set kinds [get_full_name $output] [list $output $kind]
        }
    }
}

# Slews at every pin of the tree, the larger of rise and fall at the late
# analysis. A pin that the timer leaves without a slew fails.
set counts {}
set slews {}
set untimed {}
set unannotated {}
dict for {name entry} $kinds {
    lassign $entry pin kind
    dict incr counts $kind
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
        lappend untimed $name
        continue
    }
    lappend slews [list $slew $name $kind]
}
foreach line [split $annotation \n] {
    set driver [string trim $line]
    if {[dict exists $kinds $driver]} {
        lappend unannotated $driver
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [lmap entry $slews {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]

say "pins checked: [dict size $kinds] ([join [lmap {kind number} $counts {string cat "$number $kind"}] {, }])"
say "worst pins:"
foreach entry [lrange $slews 0 9] {
    lassign $entry slew name kind
    say [format "  %6.1f ps  %-6s %s" $slew $kind $name]
}
foreach name [lrange [dict keys [dict filter $kinds script {name entry} {expr {[lindex $entry 1] eq "other"}}]] 0 9] {
    say "  other: $name"
}
foreach name [lrange $untimed 0 9] {
    say "  no slew: $name"
}
foreach name [lrange $unannotated 0 9] {
    say "  no parasitics: $name"
}
set pass [expr {[llength $slews] > 0 && [llength $over] == 0 && [llength $untimed] == 0 && [llength $unannotated] == 0}]
say [format "%s %s %s: %d pins, worst %.1f ps, %d over %.0f ps, %d without a slew, %d drivers without parasitics" \
    [expr {$pass ? "PASS" : "FAIL"}] $corner $mode [llength $slews] [expr {[llength $slews] ? [lindex $slews 0 0] : 0.0}] \
    [llength $over] $limit [llength $untimed] [llength $unannotated]]
exit [expr {!$pass}]
