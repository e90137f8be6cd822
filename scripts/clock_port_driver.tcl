# Delay of the sign-off's stand-in driver at the clock ports, at one corner (HANDOFF_CORNER), which the hand-off
# views leave out since they count from the pins. One session times the final layout with the functional SDC as
# the sign-off does; a second one drops its set_driving_cell lines and drives each input with the transition that
# the hand-off's transitions file states. The delay is the difference of the two arrivals at the clock port's
# first tree buffer, without derates.
if {![info exists ::env(DRIVER)]} {
    set arrivals [dict create]
    foreach driver {with without} {
        set log [exec env DRIVER=$driver openroad -no_splash -threads 1 -exit [info script] 2>@1]
        set found 0
        foreach line [split $log \n] {
            if {[regexp {^arrival (\S+) (\S+) (\S+) ([-0-9.]+)$} $line -> port pin edge value]} {
                dict set arrivals $driver [list $port $pin $edge] $value
                incr found
            }
        }
        if {$found == 0} {
            error "no arrival from the session $driver the driver:\n$log"
        }
    }
    set corner $::env(HANDOFF_CORNER)
    dict for {key value} [dict get $arrivals with] {
        if {![dict exists $arrivals without $key]} {
            error "no arrival without the driver at $key"
        }
        lassign $key port pin edge
        puts [format "%s %-8s %-4s at %s: %.2f ps" $corner $port $edge $pin \
                  [expr {$value - [dict get $arrivals without $key]}]]
    }
    exit
}

source [file join [file dirname [info script]] .. flow handoff_session.tcl]
foreach file [list $handoff_dir/lairg_spd_$corner.spef $handoff_dir/lairg_spd_transitions_$corner.sdc $::env(SDC_FUNC)] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}
read_spef $handoff_dir/lairg_spd_$corner.spef
set ::clock_tree_built 1
if {$::env(DRIVER) eq "with"} {
    read_sdc $::env(SDC_FUNC)
} else {
    set channel [file tempfile copy .sdc]
    foreach line [split [exec cat $::env(SDC_FUNC)] \n] {
        if {![string match set_driving_cell* $line]} {
            puts $channel $line
        }
    }
    close $channel
    read_sdc $copy
    file delete $copy
    read_sdc $handoff_dir/lairg_spd_transitions_$corner.sdc
}
read_spef $handoff_dir/lairg_spd_$corner.spef
unset_timing_derate
sta::find_timing 1

foreach port {clk ring_clk} {
    set net [[ord::get_db_block] findNet $port]
    foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach edge {rise fall} {
            set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ \\S+ \\S+ $port \[\\^v\] \\(clock prop\\)" [$path tag]]} {
                    puts [format "arrival %s %s %s %.3f" $port [get_full_name $pin] $edge [expr {[$path arrival] * 1e12}]]
                }
            }
            $paths finish
        }
    }
}
