# Opening of every hand-off session that loads one corner (HANDOFF_CORNER) alone: that corner's cell views
# and the SRAMs' typical views, then the final database. Sourced by handoff_transitions.tcl and handoff_corner.tcl.
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212

foreach vt {R L SL} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/6_final.odb
