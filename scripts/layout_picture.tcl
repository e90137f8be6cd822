# writes the layout picture of runs/ from the final database: the supply grid and its pins are left out, since
# the M9 bundles would hide the cells
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE)
