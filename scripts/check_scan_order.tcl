# reads CHECK_DB, or runs on the block that a stage has open
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
        puts "SCAN ORDER FAIL: no database, set CHECK_DB"
        exit 1
    }
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]

proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# leaf (the driver of the clock pin), branch (the leaf's driver), tap (the first clock gate above, else the
# trunk tap) and the clock port of a scan flop
proc tree_place {flop} {
    set leaf [net_driver [[$flop findITerm CLK] getNet]]
    if {$leaf eq "NULL"} {
        return {}
    }
    set branch [net_driver [[clock_input $leaf] getNet]]
    set tap NULL
    set node $leaf
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [[clock_input $node] getNet]
        if {$net eq "NULL"} {
            return {}
        }
        if {$tap eq "NULL" && ([string match ICG* [[$node getMaster] getName]] || [string match clock_tap_* [$node getName]])} {
            set tap $node
        }
        foreach bterm [$net getBTerms] {
            return [list $leaf $branch [expr {$tap eq "NULL" ? [$bterm getName] : [$tap getName]}] [$bterm getName]]
        }
        set node [net_driver $net]
        if {$node eq "NULL"} {
            return {}
        }
    }
    return {}
}

# a chain traced back from its scan_out port: each flop with the hold cells on its scan input, and the hold
# cells between the last flop and the port
proc is_hold_cell {inst} {
    return [expr {[string match hold* [$inst getName]] || [string match eco_hold_* [$inst getName]]}]
}
proc trace_back {net} {
    set holds 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list NULL $holds]
        }
        if {[llength [$net getBTerms]]} {
            return [list [lindex [$net getBTerms] 0] $holds]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $holds]
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return [list $driver $holds]
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return [list NULL $holds]
        }
        if {[is_hold_cell $driver]} {
            incr holds
        } else {
            incr ::path_buffers
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list NULL $holds]
}
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    set net [$port getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "scan_out\[$chain\] has no driver"
    }
    lassign [trace_back [[$driver findITerm A] getNet]] found tail_holds
    set flops {}
    for {set count 0} {$count < 20000} {incr count} {
        if {$found eq "NULL"} {
            error "chain $chain breaks before position [llength $flops] from its end"
        }
        if {[string match *dbBTerm $found]} {
            if {[$found getName] ne "scan_in\[$chain\]"} {
                error "chain $chain starts at port [$found getName]"
            }
            return [list [lreverse $flops] $tail_holds]
        }
        lassign [trace_back [[$found findITerm SI] getNet]] previous holds
        lappend flops [list $found $holds]
        set found $previous
    }
    error "chain $chain does not end"
}

# pairs across leaves, branches and taps, and the hold cells on them
set chains 16
set core_chains 15
set pairs [dict create]
foreach key {pairs leaf branch tap holds_same holds_leaf holds_tap holds_port} {
    dict set pairs $key 0
}
set leaves [dict create]
set taps [dict create]
set synchronisers 0
set flop_count 0
set path_buffers 0
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[catch {trace_chain $chain} traced]} {
        puts "SCAN ORDER FAIL: $traced"
        exit 1
    }
    lassign $traced members tail_holds
    set counts [dict create leaf 0 branch 0 tap 0 holds 0]
    set previous {}
    foreach member $members {
        lassign $member flop holds
        set place [tree_place $flop]
        if {[llength $place] != 4} {
            puts "SCAN ORDER FAIL: [$flop getName] hangs on no clock tree"
            exit 1
        }
        lassign $place leaf branch tap port
        dict incr counts holds $holds
        if {$chain < $core_chains} {
            if {$port ne "clk"} {
                puts "SCAN ORDER FAIL: chain $chain holds [$flop getName] on $port"
                incr failures
            }
            dict set leaves $leaf 1
            dict set taps $tap 1
            incr flop_count
            if {[string match *sync* [$flop getName]]} {
                incr synchronisers
            }
        }
        if {[llength $previous] == 0} {
            if {$chain < $core_chains} {
                dict incr pairs holds_port $holds
            }
        } else {
            set across [dict create]
            foreach level {leaf branch tap} mine [lrange $place 0 2] theirs $previous {
                dict set across $level [expr {$mine ne $theirs}]
                dict incr counts $level [dict get $across $level]
            }
            if {$chain < $core_chains} {
                dict incr pairs pairs
                foreach level {leaf branch tap} {
                    dict incr pairs $level [dict get $across $level]
                }
                if {[dict get $across tap]} {
                    dict incr pairs holds_tap $holds
                } elseif {[dict get $across leaf]} {
                    dict incr pairs holds_leaf $holds
                } else {
                    dict incr pairs holds_same $holds
                }
            }
        }
        set previous [lrange $place 0 2]
    }
    if {$chain < $core_chains} {
        dict incr pairs holds_port $tail_holds
    }
    set line [format "chain %2d: %3d flops, %3d pairs across leaves, %3d across branches, %2d across taps, %3d hold cells" \
                  $chain [llength $members] [dict get $counts leaf] [dict get $counts branch] [dict get $counts tap] \
                  [expr {[dict get $counts holds] + $tail_holds}]]
    puts $line
}

# C chains cut from one pass that enters each leaf (tap) once hold at most L + C - 1 runs, so L - 1 changes, plus two for each synchroniser flop placed apart
set leaf_bound [expr {[dict size $leaves] - 1 + 2 * $synchronisers}]
set tap_bound [expr {[dict size $taps] - 1 + 2 * $synchronisers}]
puts [format "clk chains: %d flops, %d pairs, under %d leaves and %d taps, %d synchroniser flops" $flop_count \
          [dict get $pairs pairs] [dict size $leaves] [dict size $taps] $synchronisers]
puts [format "pairs across leaves: %d, bound %d" [dict get $pairs leaf] $leaf_bound]
puts [format "pairs across branches: %d" [dict get $pairs branch]]
puts [format "pairs across taps: %d, bound %d" [dict get $pairs tap] $tap_bound]
puts [format "hold cells on clk scan inputs: %d on pairs under one leaf, %d on pairs across leaves within a tap, %d on pairs across taps, %d on the port paths" \
          [dict get $pairs holds_same] [dict get $pairs holds_leaf] [dict get $pairs holds_tap] [dict get $pairs holds_port]]
puts "other buffers on the scan paths of all chains, port buffers included: $path_buffers"
if {[dict get $pairs leaf] > $leaf_bound} {
    puts "SCAN ORDER FAIL: [dict get $pairs leaf] pairs across leaves, over the bound of $leaf_bound"
    incr failures
}
if {[dict get $pairs tap] > $tap_bound} {
    puts "SCAN ORDER FAIL: [dict get $pairs tap] pairs across taps, over the bound of $tap_bound"
    incr failures
}
if {$failures} {
    puts "SCAN ORDER FAIL: $failures faults"
    exit 1
}
puts "SCAN ORDER PASS"
