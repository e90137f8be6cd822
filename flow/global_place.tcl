source [file dirname [info script]]/libraries.tcl

read_db $build_dir/3_pdn.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl

source [file dirname [info script]]/scan_replace.tcl

read_constraints $::env(SDC_FUNC)

# every endpoint constrained, no loop, every register clocked
# si pins wait for chain stitching after placement, so an unconnected one is counted but not judged
set block [ord::get_db_block]
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set faults {}
set unstitched 0
foreach line [split $setup_log \n] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $item]} {
        continue
    }
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $item]]
    if {[string match */SI $item] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr unstitched
        continue
    }
    lappend faults $item
}
puts "check_setup: $unstitched unstitched SI pins"
if {[llength $faults]} {
    error "check_setup found faults in $::env(SDC_FUNC):\n[join $faults \n]"
}

# macros legal: a flip or a mirror only, inside the core, on the grid, fixed, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
set faults {}
foreach inst $macro_insts {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macro_insts]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_insts]} {incr j} {
        set a [[lindex $macro_insts $i] getBBox]
        set b [[lindex $macro_insts $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[[lindex $macro_insts $i] getName] overlaps [[lindex $macro_insts $j] getName]"
        }
    }
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
if {[llength $faults]} {
    error "placement inputs are not legal:\n[join $faults \n]"
}
puts "macros: [llength $macro_insts] legal"

# scan_en stays free from here on, so that timing-driven placement sees its fanout as a net to buffer
unset_case_analysis [get_ports scan_en]
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build_dir/4_1_global.odb

# the shift constraints must also match the netlist
read_constraints $::env(SDC_SHIFT)
