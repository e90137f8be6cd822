# every M4.S.2 and M4.W.5 marker of the sign-off deck must lie on an edge of an SRAM's own M4 pin shapes
# (a 24 nm signal pin, or the end of a supply pin 24 nm from it), which no routed shape of the block can change
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set markers_file $::env(DRC_MARKERS)
if {![file exists $markers_file]} {
    puts "FAIL  sram_pin_markers         no marker list $markers_file, so the deck did not run"
    exit 1
}

# M4 pin shapes of every macro, signal and supply, as placed
set edges {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    set left [$bbox xMin]
    set right [$bbox xMax]
    set bottom [$bbox yMin]
    set top [$bbox yMax]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                set x1 [expr {$flip_x ? $right - [$box xMax] : $left + [$box xMin]}]
                set x2 [expr {$flip_x ? $right - [$box xMin] : $left + [$box xMax]}]
                set y1 [expr {$flip_y ? $top - [$box yMax] : $bottom + [$box yMin]}]
                set y2 [expr {$flip_y ? $top - [$box yMin] : $bottom + [$box yMax]}]
                lappend edges [list $x1 $y1 $y2] [list $x2 $y1 $y2]
            }
        }
    }
}

# a marker is a vertical edge; it is the abstract's when a pin edge lies on it and spans it
set checked 0
set foreign {}
set channel [open $markers_file]
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    if {[lindex $fields 0] ni {M4.S.2 M4.W.5}} {
        continue
    }
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 1]]} {
        puts "FAIL  sram_pin_markers         unread line: $line"
        exit 1
    }
    lassign [lmap value [lrange $fields 1 4] {ord::microns_to_dbu $value}] x1 y1 x2 y2
    incr checked
    set on_pin 0
    foreach edge $edges {
        lassign $edge x bottom top
        if {$x1 == $x && $x2 == $x && $y1 >= $bottom && $y2 <= $top} {
            set on_pin 1
            break
        }
    }
    if {!$on_pin} {
        lappend foreign $line
    }
}
close $channel

if {[llength $foreign]} {
    puts "FAIL  sram_pin_markers         [llength $foreign] of $checked markers lie off the SRAM pins: [lrange $foreign 0 4]"
    exit 1
}
puts "PASS  sram_pin_markers         all $checked M4.S.2 and M4.W.5 markers lie on the SRAM abstracts' own pin edges"
