source [file dirname [info script]]/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design lairg_spd
set_dont_use $dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# outline, twice as wide as tall: the smallest core that holds two 84 um rows of rule macros, in whole rows;
# the margin is four rows, since rows start on the 0.27 um grid from the die's edge
set row_height 0.27
set rule_height 84.0
set row_gap 0.048
set margin [expr {4 * $row_height}]
set core_height [expr {ceil((2 * $rule_height + $row_gap) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set row_top 0.0
foreach row [$block getRows] {
    set row_top [expr {max($row_top, [microns [[$row getBBox] yMax]])}]
}
set site_width 0.054

# zones west to east, as offsets from the core's west edge
set key_zone 15.0
set tree_zone 75.0
set gap_zone 8.2
set rule_zone 176.0
set merge_zone 23.2
set tree_west [expr {$core_left + $key_zone}]
set tree_east [expr {$tree_west + $tree_zone}]
set rule_west [expr {$tree_east + $gap_zone}]
set rule_east [expr {$rule_west + $rule_zone}]
set policy_west [expr {$rule_east + $merge_zone}]

# macros by master and instance name
set tree_banks [dict create]
set rule_macros [dict create]
set policy_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_block [[$inst getMaster] isBlock]
    set name [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {level\D{0,3}([1-6])} $name -> level]} {
        dict lappend tree_banks $level $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {rule_([abc])} $name -> part]
              && [regexp {lane\D{0,3}([0-3])} $name -> lane]} {
        dict lappend rule_macros $part$lane $inst
    } elseif {$master eq "fakeram7_2048x39"} {
        lappend policy_macros $inst
    } elseif {$is_block} {
        error "macro $name ($master) matches no zone"
    }
}
foreach level {1 2 3 4 5 6} {
    if {![dict exists $tree_banks $level] || [llength [dict get $tree_banks $level]] != 1} {
        error "expected exactly one fakeram_256x64 for tree level $level"
    }
}
foreach part {a b c} {
    foreach lane {0 1 2 3} {
        if {![dict exists $rule_macros $part$lane] || [llength [dict get $rule_macros $part$lane]] != 1} {
            error "expected exactly one fakeram_256x128 for rule part $part, lane $lane"
        }
    }
}
if {[llength $policy_macros] != 1} {
    error "expected exactly one fakeram7_2048x39, found [llength $policy_macros]"
}

proc place_block {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# tree banks, odd levels in the west stack facing east, even levels in the east stack facing west
set bank_width 16.72
set bank_height 42.0

# two rows between the banks of a stack, since the lowest read pin of an upper bank lies too close
# to the lower bank's M4 obstruction for any clean route when they abut
set stack_gap 0.54
set west_stack [snap $tree_west $site_width]
set east_stack [snap [expr {$tree_east - $bank_width}] $site_width]
dict for {level inst} $tree_banks {
    set y [expr {$core_bottom + (($level - 1) / 2) * ($bank_height + $stack_gap)}]
    if {$level % 2} {
        place_block $inst $west_stack $y MY
    } else {
        place_block $inst $east_stack $y R0
    }
}

# rule columns: one pair for each part, pins facing the channel between them
# lanes 0 and 1 take the south row, lanes 2 and 3 the north row, the even lane in the west column
set rule_width 16.72
set pair_gap 5.0
set channel [expr {($rule_zone - 2 * $pair_gap - 6 * $rule_width) / 3.0}]
set pair_pitch [expr {2 * $rule_width + $channel + $pair_gap}]
set north_row [expr {$row_top - $rule_height - $row_gap}]
set part_index [dict create a 0 b 1 c 2]
dict for {key inst} $rule_macros {
    set part [string index $key 0]
    set lane [string index $key 1]
    set pair_west [expr {$rule_west + [dict get $part_index $part] * $pair_pitch}]
    set y [expr {$lane < 2 ? $core_bottom : $north_row}]
    if {$lane % 2 == 0} {
        place_block $inst [snap $pair_west $site_width] $y MY
    } else {
        place_block $inst [snap [expr {$pair_west + $rule_width + $channel}] $site_width] $y R0
    }
}
puts [format "rule channel %.2f um, pair pitch %.2f um" $channel $pair_pitch]

# policy table upright at the south edge, pins facing the merge zone
set policy [lindex $policy_macros 0]
place_block $policy [snap $policy_west $site_width] $core_bottom R0

# keep-outs: no rows in the thin slivers that only macros bound, then rows cut 1 um around every macro
proc remove_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set left [ord::microns_to_dbu $x1]
    set bottom [ord::microns_to_dbu $y1]
    set right [ord::microns_to_dbu $x2]
    set top [ord::microns_to_dbu $y2]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        set site [$row getSite]
        set pitch [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set start [$box xMin]
        set end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $start) / $pitch}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $start $y $orient HORIZONTAL $west_sites $pitch
        }
        set east_start [expr {$start + (($right - $start + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($end - $east_start) / $pitch}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $pitch
        }
    }
}
set halo 1.0
foreach pair {0 1} {
    set x1 [expr {$rule_west + $pair * $pair_pitch + 2 * $rule_width + $channel}]
    remove_rows [expr {$x1 - $halo}] $core_bottom [expr {$x1 + $pair_gap + $halo}] $row_top
}
set policy_box [$policy getBBox]
remove_rows [expr {[microns [$policy_box xMin]] - $halo}] [microns [$policy_box yMax]] \
            [expr {[microns [$policy_box xMax]] + $halo}] $row_top

# taps, after the rows are cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 2.0

# pins, spread evenly over a stretch of their edge
proc spread_pins {names side from to} {
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set die [[ord::get_db_block] getDieArea]
    set right [ord::dbu_to_microns [$die xMax]]
    set top [ord::dbu_to_microns [$die yMax]]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $right $along] -pin_size {0.192 0.024} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $along $top] -pin_size {0.024 0.192} -force_to_die_boundary }
        }
        incr index
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# key port along the west edge, low key bits to the south
spread_pins [concat [bus key_data 320] key_valid key_ready] west [expr {$core_bottom + 1}] [expr {$row_top - 1}]

# result port along the east edge
spread_pins [concat [bus result_data 56] result_valid] east [expr {$core_bottom + 1}] [expr {$row_top - 1}]

# ring over the tree zone
set ring_pins [concat ring_clk ring_rst_n ring_in_valid ring_in_sop [bus ring_in_data 32] [bus ring_node_id 8] \
                      ring_out_valid ring_out_sop [bus ring_out_data 32]]
spread_pins $ring_pins north $tree_west $tree_east

# core reset in the gap west of the rule columns, scan in the tree channel
spread_pins {rst_n} south $tree_east $rule_west

# core clock under the middle rule channel, where the clock trunk rises to its hub; the taps at either end
# of the block are then about 180 um away along the trunk, against 230 um from the gap
set middle_channel [expr {$rule_west + $pair_pitch + $rule_width + $channel / 2.0}]
spread_pins {clk} south [expr {$middle_channel - 1.0}] [expr {$middle_channel + 1.0}]
set scan_pins [concat scan_en [bus scan_in 16] [bus scan_out 16]]
spread_pins $scan_pins south [expr {$west_stack + $bank_width + 2}] [expr {$east_stack - 2}]

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the edge"
    }
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

# signals on M1 to M7, the clock from M4
set_routing_layers -signal M2-M7 -clock M4-M7

report_design_area
write_db $build_dir/2_floorplan.odb
