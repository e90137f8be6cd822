set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

set macros {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}

suppress_message STA 1212

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [lmap macro $macros {string cat $platform_dir/lef/$macro.lef}]

# slow corner, cells first so that their ps and fF set the session's units
foreach vt {R L} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# applied once the design is linked
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICG*}

# an SDC line that matches nothing only warns in OpenSTA, so any warning while reading stops the stage
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$sdc: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$sdc is not clean:\n[join $warnings \n]"
    }
}
