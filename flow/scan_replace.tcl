set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# each plain flop becomes its scan twin of the same drive and Vt, enable on scan_en, SI left for stitching
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "$master has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}
puts "scan flops: $replaced replaced"

# clock gates whose test enable synthesis tied off take scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach driver [$net getITerms] {
            if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
        }
    }
}
puts "clock gates: $gates test enables joined to scan_en"

global_connect
