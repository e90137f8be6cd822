source [file dirname [info script]]/libraries.tcl

read_db $build_dir/2_floorplan.odb
set_dont_use $dont_use

# supplies of cells, taps and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9; widths and pitches are derived in the
# specification's power section from the bump sites, the workload power and 2 mW on each macro
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0

# M9 under the bump columns: each rail's sites lie on a 50 um grid, VSS at x = 0, 50, 100 um and VDD 25 um
# east of them, and each column is a bundle of four 2 um straps, the widest that the deck allows; the straps are
# 5 um apart, since pdngen dropped every second strap of a net at 3.2 um; an offset places a strap's centre
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set bump_pitch 50.0
set bundle_width 2.0
set bundle_pitch 5.0
foreach {net column} {VSS 50.0 VDD 25.0} {
    for {set strap 0} {$strap < 4} {incr strap} {
        set centre [expr {$column + ($strap - 1.5) * $bundle_pitch}]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $bundle_width -pitch $bump_pitch \
            -offset [expr {$centre - $core_left}] -extend_to_boundary
    }
}

# the VSS column at x = 0 lies on the west edge, so its bundle starts at the core's edge and has three straps,
# which keep clear of the first VDD bundle
for {set strap 0} {$strap < 3} {incr strap} {
    add_pdn_stripe -grid core -layer M9 -nets VSS -width $bundle_width -pitch $bump_pitch -number_of_straps 1 \
        -offset [expr {$bundle_width / 2 + $strap * $bundle_pitch}] -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the M7 straps carry the M6 straps up, since pdngen finds no stacked via from M6 to M8
# cut pitches that keep V6 and V8 arrays inside the kit's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the core's M5 straps cross every macro and land on its horizontal M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build_dir/3_pdn.odb
