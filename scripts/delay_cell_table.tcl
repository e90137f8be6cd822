if {![info exists ::env(PLATFORM_DIR)] || ![file isdirectory $::env(PLATFORM_DIR)]} {
    puts "delay table: no platform folder, set PLATFORM_DIR"
    exit 1
}
set platform_dir $::env(PLATFORM_DIR)
set cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
foreach size {1 2 3 4} {
    foreach vt {L R} {
        lappend cells HB${size}xp67_ASAP7_75t_$vt
    }
}
set loads {1.0 1.5 3.0 6.0}
set slew 20

# the buffers and delay cells are all in the INVBUF group
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {R L} {
        set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_2*.lib*]]
        if {[llength $files] == 0} {
            puts "delay table: no INVBUF ${vt}VT $process Liberty file in $platform_dir/lib/NLDM"
            exit 1
        }
        read_liberty -corner $corner [lindex $files 0]
    }
}
foreach cell $cells {
    if {[llength [get_lib_cells -quiet */$cell]] == 0} {
        puts "delay table: $cell is in no Liberty file read"
        exit 1
    }
}

# each cell between an input port and an output port of its own
set channel [file tempfile netlist .v]
set ports {}
set body {}
foreach cell $cells {
    lappend ports in_$cell out_$cell
    append body "  $cell u_$cell (.A(in_$cell), .Y(out_$cell));\n"
}
puts $channel "module delay_cells ([join $ports {, }]);"
foreach cell $cells {
    puts $channel "  input in_$cell;\n  output out_$cell;"
}
puts $channel $body
puts $channel endmodule
close $channel
read_verilog $netlist
link_design delay_cells
file delete $netlist

create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition $slew [all_inputs]

# larger of the rise and fall delays, ps
proc cell_delay {cell scene} {
    set worst 0
    foreach edge {-rise_to -fall_to} {
        set path [find_timing_paths $edge [get_ports out_$cell] -scenes $scene -path_delay max]
        if {[llength $path] != 1} {
            puts "delay table: no $scene path through $cell"
            exit 1
        }
        set worst [expr {max($worst, [get_property [lindex [get_property $path points] end] arrival])}]
    }
    return $worst
}

set widths "%-20s %6s"
set header [list cell {area}]
foreach load $loads {
    append widths " %8s %8s %6s"
    lappend header "SS $load" "FF $load" ratio
}
puts "input slew $slew ps, delays in ps at loads in fF, area in um2"
puts [format $widths {*}$header]
set table [dict create]
foreach load $loads {
    set_load $load [all_outputs]
    foreach cell $cells {
        dict set table $cell $load [list [cell_delay $cell slow] [cell_delay $cell fast]]
    }
}
foreach cell $cells {
    set row [list $cell [format %.4f [get_property [lindex [get_lib_cells */$cell] 0] area]]]
    foreach load $loads {
        lassign [dict get $table $cell $load] slow fast
        lappend row [format %.1f $slow] [format %.1f $fast] [format %.2f [expr {$slow / $fast}]]
    }
    puts [format $widths {*}$row]
}
