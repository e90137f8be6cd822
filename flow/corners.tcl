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

# slow and fast corners, all three flavours so that repair may use SLVT
# the macros have a typical view only, read into both corners; the SDC derates them by 10 %
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {R L SL} {
        foreach group {INVBUF AO OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

# cells that synthesis, the tree and repair leave out
# fractional-drive cells, as the platform bars them; among them are the delay cells HB1xp67 to HB4xp67, which
# only the ECO's hold repair places, since they cost more setup at SS for each picosecond of hold at FF
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# flops that have no scan equivalent
lappend dont_use DFFHQx4* DFFLQx4* DFFASRHQNx1*

# latches, which the design does not use, and clock gates, which come only from the clock gate wrapper
lappend dont_use DHL* DLL* ICG*

# plain fillers of every threshold voltage, since a gap between LVT or SLVT cells takes that implant's filler;
# decaps added after routing can break spacing to wires
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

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

# standard cells without taps and fill, and the share of them in SLVT
proc cell_counts {} {
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    return [list $cells $slvt $area]
}

# timing summary of both corners into one report
proc report_stage {stage} {
    global report_dir
    lassign [cell_counts] cells slvt area
    set file $report_dir/${stage}_timing.txt
    set channel [open $file w]
    foreach corner {slow fast} {
        set setup_wns [expr {[sta::worst_slack_scene $corner max] * 1e12}]
        set setup_tns [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}]
        set hold_wns [expr {[sta::worst_slack_scene $corner min] * 1e12}]
        set hold_tns [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]
        puts $channel [format "%-5s setup wns %8.2f ps, tns %10.2f ps, hold wns %8.2f ps, tns %10.2f ps" \
                           $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    puts $channel [format "standard cells %d, area %.1f um2, SLVT %.1f %%" $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]
    close $channel
    puts [exec cat $file]
}
