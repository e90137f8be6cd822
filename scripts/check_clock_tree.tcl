if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "CLOCK TREE FAIL: no database, set CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
set library_dir build/platform/asap7/lib/NLDM
set block [ord::get_db_block]
suppress_message STA 1212
suppress_message STA 1111

# slow, typical and fast libraries
define_corners ss tt ff
foreach corner {ss tt ff} {
    set suffix [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF AO OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*]] 0]
        }
    }

    # the macros have a typical view only, which serves every corner
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
        read_liberty -corner $corner $library_dir/$macro.lib
    }
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# the figures are the tree's own, so the derates come off
unset_timing_derate

# parasitics
set spef_given 0
foreach corner {ss tt ff} {
    set variable SPEF_[string toupper $corner]
    if {[info exists ::env($variable)]} {
        read_spef -corner $corner $::env($variable)
        puts "parasitics $corner: $::env($variable)"
        incr spef_given
    }
}
if {$spef_given == 0} {
    source build/platform/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement with the platform wire RC, no SPEF given"
} elseif {$spef_given != 3} {
    puts "CLOCK TREE FAIL: SPEF for $spef_given of the three corners only"
    exit 1
}

# rising clock at a sink, from the clock's edge at the source, in ps
proc latency {pin clock corner} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name edge]
            && $scene eq $corner && $name eq $clock} {
            set source [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
            set found [expr {([$path arrival] - $source) * 1e12}]
        }
    }
    $paths finish
    return $found
}

sta::find_timing 1
set failures 0
foreach clock {clk ring_clk} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        puts "CLOCK TREE FAIL: $clock is not propagated"
        incr failures
        continue
    }

    # a built tree leaves no sink on the port's own net
    set direct 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
            incr direct
        }
    }
    if {$direct} {
        puts "CLOCK TREE FAIL: $clock has no tree, $direct sinks hang on the port's net"
        incr failures
        continue
    }

    # register and macro clock pins
    set sinks [all_registers -clock_pins -clock $clock]
    foreach corner {ss tt ff} {
        set latencies {}
        foreach pin $sinks {
            set arrival [latency $pin $clock $corner]
            if {$arrival eq ""} {
                puts "CLOCK TREE FAIL: no $clock arrival at [get_full_name $pin] at $corner"
                incr failures
                break
            }
            lappend latencies $arrival
        }
        if {[llength $latencies] == 0 || [llength $latencies] != [llength $sinks]} {
            puts "CLOCK TREE FAIL: $clock figures at $corner incomplete"
            incr failures
            continue
        }
        set minimum [tcl::mathfunc::min {*}$latencies]
        set maximum [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts [format "%-8s %-2s  sinks %5d  latency min %6.1f  mean %6.1f  max %6.1f ps  skew %6.1f ps" \
            $clock $corner [llength $latencies] $minimum $mean $maximum [expr {$maximum - $minimum}]]
    }
}

if {$failures} {
    puts "CLOCK TREE FAIL: $failures faults"
    exit 1
}
puts "CLOCK TREE PASS: clk and ring_clk measured at ss, tt and ff"
