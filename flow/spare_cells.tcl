# Spare cells for metal-only changes, in clusters on a grid over the core. Each cluster is fixed in
# the free rows nearest its grid point before global placement, so the placer works around it, and
# kept from repair by dont_touch. Every input is tied and every output left open, but for the flop,
# which is a scan flop in the chains so that a change that takes it keeps full scan.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_gap [expr {2 * $site_width}]
lassign $::env(SPARE_GRID) columns rows

# cells of a cluster, in two rows, with the tie cell and pins that hold each input
set cluster_rows {
    {{flop sg13g2_sdfrbp_1} {tielo sg13g2_tielo} {mux sg13g2_mux2_2}}
    {{inv0 sg13g2_inv_2} {inv1 sg13g2_inv_2} {nand sg13g2_nand2_2} {nor sg13g2_nor2_2} {buf sg13g2_buf_4} {tiehi sg13g2_tiehi}}
}
# The flop's reset is held off, so that it shifts and captures in test without joining the reset
# trees, whose release is timed as recovery at every flop; a change that takes the flop wires it.
set ties {
    tielo {L_LO low {flop D mux A0 mux A1 mux S buf A inv0 A}}
    tiehi {L_HI high {flop RESET_B inv1 A nand A nand B nor A nor B}}
}

# The spare flops shift on eq_clk behind a clock gate of their own that test_mode opens, so that
# the tree builder balances them as one gated branch of eq_clk and they idle in operation. Its
# enable is bist_en and not a tie or test_mode, because the timer takes an enable held constant for
# a stopped clock whatever the test pin. The flops are then clocked in the functional mode too, where
# the flops beside them in the chain are timed, and run only while memory test or scan owns the
# block. A change that takes a flop on eq_clk ties that enable high.
set spare_gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] spare_clock_gate]
set spare_clock [odb::dbNet_create $block spare_clock]
[$spare_gate findITerm GATE] connect [[$block findBTerm bist_en] getNet]
[$spare_gate findITerm SCE] connect [[$block findBTerm test_mode] getNet]
[$spare_gate findITerm CLK] connect [[$block findBTerm eq_clk] getNet]
[$spare_gate findITerm GCLK] connect $spare_clock
set scan_enable [[$block findBTerm scan_en] getNet]

# row segments by height, free of macros since the rows are cut around them
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_taken [dict create]

# the free span of a width in a row nearest to x, as {distance left orient}, or none
proc spare_slot {segments row_y x width site_width gap} {
    set best {}
    foreach segment $segments {
        lassign $segment left right orient
        if {$right - $left < $width} {
            continue
        }
        set start [expr {$left + int(round(double(min(max($x - $width / 2, $left), $right - $width) - $left) / $site_width)) * $site_width}]
        for {set try 0} {$try < 400} {incr try} {
            set shift [expr {(($try % 2) ? -1 : 1) * (($try + 1) / 2) * $site_width}]
            set slot [expr {$start + $shift}]
            if {$slot < $left || $slot + $width > $right} {
                continue
            }
            set free 1
            if {[dict exists $::spare_taken $row_y]} {
                foreach span [dict get $::spare_taken $row_y] {
                    if {$slot < [lindex $span 1] + $gap && [lindex $span 0] < $slot + $width + $gap} {
                        set free 0
                        break
                    }
                }
            }
            if {$free} {
                set distance [expr {abs($slot + $width / 2 - $x)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $slot $orient]
                }
                break
            }
        }
    }
    return $best
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set kept_cells {}
set tie_nets {}
set x_pitch [expr {double([$core dx]) / $columns}]
set y_pitch [expr {double([$core dy]) / $rows}]
set spare_count 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $x_pitch)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $y_pitch)}]
        set prefix spare_${column}_${row}
        set cells [dict create]

        # each group in the free row nearest the grid point, a point inside a macro moving out of it
        foreach group $cluster_rows {
            set width [expr {-$site_gap}]
            foreach cell $group {
                incr width [expr {[[$db findMaster [lindex $cell 1]] getWidth] + $site_gap}]
            }
            set best {}
            foreach row_y [dict keys $row_segments] {
                set rise [expr {abs($row_y + $row_height / 2 - $y)}]
                if {$best ne "" && $rise >= [lindex $best 0]} {
                    continue
                }
                set slot [spare_slot [dict get $row_segments $row_y] $row_y $x $width $site_width $site_gap]
                if {$slot ne "" && ($best eq "" || $rise + [lindex $slot 0] < [lindex $best 0])} {
                    set best [list [expr {$rise + [lindex $slot 0]}] $row_y {*}[lrange $slot 1 2]]
                }
            }
            if {$best eq ""} {
                error "spare cells: no room for $prefix near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
            }
            lassign $best - row_y left orient
            dict lappend ::spare_taken $row_y [list $left [expr {$left + $width}]]
            foreach cell $group {
                lassign $cell kind master_name
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${prefix}_$kind]
                $inst setOrient $orient
                $inst setLocation $left $row_y
                $inst setPlacementStatus LOCKED
                dict set cells $kind $inst
                if {$kind ne "flop"} {
                    lappend kept_cells ${prefix}_$kind
                }
                incr left [expr {[$master getWidth] + $site_gap}]
                incr spare_count
            }
        }

        # inputs tied, outputs open
        dict for {tie spec} $ties {
            lassign $spec output level loads
            set net [odb::dbNet_create $block ${prefix}_$level]
            lappend tie_nets ${prefix}_$level
            [[dict get $cells $tie] findITerm $output] connect $net
            foreach {kind pin} $loads {
                [[dict get $cells $kind] findITerm $pin] connect $net
            }
        }

        # the flop on the spare clock and the scan enable, shifting its own value until stitched
        set flop [dict get $cells flop]
        set flop_out [odb::dbNet_create $block ${prefix}_flop_q]
        [$flop findITerm Q] connect $flop_out
        [$flop findITerm SCD] connect $flop_out
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm CLK] connect $spare_clock
    }
}
global_connect

# Repair, buffering and sizing leave the spares and their tie nets alone. The flops stay free,
# because the stitching, the scan enable's tree and the tree builder move their pins (a dont_touch
# cell stops them), and their only paths are scan shifts, far from any repair's reach.
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $tie_nets]
puts "spare cells: $spare_count cells in $columns x $rows clusters, flops on spare_clock_gate"
