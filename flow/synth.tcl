package require json

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $build_dir/lib $report_dir

# slow corner liberty, LVT and RVT only
set libs {}
foreach vt {L R} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
        set source [lindex [lsort $found] 0]
        set target $build_dir/lib/[file rootname [file tail $source]]
        if {[file extension $source] eq ".gz"} {
            exec gzip -dc $source > $target
        } else {
            set target $build_dir/lib/[file tail $source]
            file copy -force $source $target
        }
        lappend libs $target
    }
}
set macro_libs {}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}

# fractional-drive cells as the platform bars them, the delay cells among them, which only the ECO's hold
# repair places
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# scan flops, which the scan stage swaps in, and clock gates, which come only from the clock gate wrapper
lappend dont_use SDF* ICG*

# flops with no scan equivalent and latches, so that every flop maps to a DFFHQN or DFFLQN type
lappend dont_use DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}

# design
set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

yosys read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs
yosys read_slang {*}[dict get $design files] --top $top
yosys hierarchy -check -top $top

# assertions and prints are for simulation only
yosys chformal -remove
yosys delete t:\$print

# generic synthesis, no adder map
yosys synth -top $top -flatten -noabc
yosys opt -purge

# flop names from the registers they hold
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops
yosys dfflibmap {*}$liberty_args {*}$dont_use_args
yosys opt

# logic for delay at the slow corner
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel
yosys abc -D 1000 -constr $constraints {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge

# ties and port buffers
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys setundef -zero
yosys insbuf -buf BUFx2_ASAP7_75t_R A Y
yosys opt_clean -purge
yosys check -assert

set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
yosys tee -o $report_dir/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
