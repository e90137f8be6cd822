# routed parasitics as the sign-off takes them: one extraction, written out and read back into both corners;
# the session's own annotation gives the launch and capture paths of one net different loads (0.9 and 1.2 fF
# on clk), which read setup 169 ps too good and hold 59 ps too bad on a layout that signs off
proc extract_routed_parasitics {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
