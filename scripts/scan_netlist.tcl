read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# physical-only cells have no function to simulate
set physical {}
set scan_flops 0
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} $master]} {
        lappend physical $master
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan flops: $scan_flops"
puts "physical cells left out: [join $physical { }]"
