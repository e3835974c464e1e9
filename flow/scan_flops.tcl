# every flop becomes its scan twin, and the chains are stitched after global placement
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    # a flop read only at Q_N still needs a Q net to hold its scan input
    if {![dict exists $connections Q]} {
        dict set connections Q [odb::dbNet_create $block ${name}_scan_hold]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable

    # until the chains are stitched each flop shifts its own value
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
puts "scan flops: $swapped swapped"
if {$swapped == 0} {
    error "scan flops: no flop found to swap"
}
