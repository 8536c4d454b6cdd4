# Paths and views shared by the flow stages
set flow_dir [file normalize [file dirname [info script]]]
set build [file normalize $::env(ULTX_BUILD)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set srams {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set sram_lefs [lmap sram $srams {string cat $platform_dir/lef/$sram.lef}]

# Liberty by corner, in the platform's order, LVT first
set lib_dir $platform_dir/lib/NLDM
set corner_libs {}
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    foreach sram $srams {
        dict lappend corner_libs $corner $lib_dir/$sram.lib
    }
}

# A clock gate held open (ENA or SE at 1) passes no rising edge in
# OpenSTA, because the condition on its falling-only arc also disables the
# default arc. Sessions that time the final layout read a copy of each
# sequential Liberty without that condition, as sign-off does.
proc timing_liberty {lib} {
    global build
    if {![string match *SEQ_* [file tail $lib]]} {
        return $lib
    }
    set source [open $lib]
    set text [read $source]
    close $source
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        return $lib
    }
    # Written under a name of its own and renamed, so that sessions side
    # by side (the views) never read a copy half written
    file mkdir $build/liberty
    set copy $build/liberty/[file tail $lib]
    set partial $copy.[pid]
    set target [open $partial w]
    puts -nonewline $target $text
    close $target
    file rename -force $partial $copy
    return $copy
}
