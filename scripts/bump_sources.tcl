# prints the [power] sources of signoff/lairg_spd.toml: for each bump site, feed points every 2 um along each
# M9 strap of the bump's rail under the bump's 16 um pad
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# bump sites, each rail on its own 50 um grid, the two grids 25 um apart: VSS at x = 0, 50, 100 um and VDD at
# x = 25, 75, 125 um, rows at y = 25, 75, 125 um
set pitch 50.0
set pad 16.0
set offsets {VDD 25.0 VSS 0.0}

foreach {net x_offset} $offsets {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                                 [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    if {[llength $straps] == 0} {
        puts stderr "no M9 strap on $net"
        exit 1
    }

    set points {}
    for {set x $x_offset} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y 25.0} {$y < $height} {set y [expr {$y + $pitch}]} {
            set under {}
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                set centre [expr {($x0 + $x1) / 2.0}]
                if {$y >= $y0 && $y <= $y1 && abs($centre - $x) <= $pad / 2} {
                    lappend under $centre
                }
            }
            if {[llength $under] == 0} {
                puts stderr "no $net strap under the bump at $x $y"
                exit 1
            }
            foreach centre [lsort -real -unique $under] {
                for {set along [expr {-$pad / 2}]} {$along <= $pad / 2} {set along [expr {$along + 2.0}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $along}]]
                }
            }
        }
    }
    puts "sources.$net = \["
    foreach point $points {
        puts "    $point,"
    }
    puts "\]"
}
