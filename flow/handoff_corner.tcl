set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# this corner's views alone
foreach vt {R L SL} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl

# the views come from the functional SDC without its driving cells, which the timing model would count into every arc
set channel [open $::env(SDC_FUNC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $channel] ""]
close $channel
set view_sdc $handoff_dir/lairg_spd_views.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/lairg_spd_$corner.spef
write_timing_model -library_name lairg_spd_$corner -cell_name lairg_spd $handoff_dir/lairg_spd_$corner.lib
report_worst_slack -max
report_worst_slack -min
