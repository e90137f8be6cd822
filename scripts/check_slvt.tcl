if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "SLVT FAIL: no database, set CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
set limit 35.0

# standard cells by threshold voltage, leaving out macros, taps and fill
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        puts "unknown cell: $name"
        incr other
    }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
foreach {vt label} {R rvt L lvt SL slvt} {
    puts [format "%-6s %7d" $label [dict get $counts $vt]]
}
puts [format "%-6s %7d" cells $cells]

if {$cells == 0 || $other > 0} {
    puts "SLVT FAIL: $cells standard cells, $other of unknown type"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
    puts [format "SLVT FAIL: %.1f %% of cells are SLVT, limit %.0f %%" $share $limit]
    exit 1
}
puts [format "SLVT PASS: %.1f %% of cells are SLVT, limit %.0f %%" $share $limit]
