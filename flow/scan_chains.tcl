# scan chains stitched by location, after global placement
set chain_count $::env(SCAN_CHAINS)
set column_width 20.0
set lockup_master sg13g2_dllrq_1
set tie_master sg13g2_tiehi
set ::scan_port_master sg13g2_buf_1

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc scan_is_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# the clock port behind a clock pin, through clock gates and buffers
proc scan_clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            return [scan_clock_port [[$inst findITerm CLK] getNet]]
        }
        if {[string match sg13g2_buf* $master]} {
            return [scan_clock_port [[$inst findITerm A] getNet]]
        }
        error "scan chains: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    error "scan chains: clock net [$net getName] has no driver"
}

# a synchronizer's stage other than its last: its D comes straight from a register of the
# other clock, or its Q feeds the D of one flop and nothing else
proc scan_sync_stage {inst domains} {
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [scan_is_flop [$iterm getInst]]} {
            set source [[$iterm getInst] getName]
            if {[dict get $domains $source] ne [dict get $domains [$inst getName]]} {
                return 1
            }
        }
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    expr {[llength $loads] == 1 && [scan_is_flop [[lindex $loads 0] getInst]] && [[[lindex $loads 0] getMTerm] getName] eq "D"}
}

# serpentine order: columns from west to east, up and down in turn
proc scan_order {insts column_width units} {
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set west [tcl::mathfunc::min {*}$xs]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int(($x - $west) / ($column_width * $units))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# no chain or hclk part ends on a synchronizer's stage, which would then feed more than the next
proc scan_clear_end {order domains} {
    set last [expr {[llength $order] - 1}]
    while {[scan_sync_stage [lindex $order $last] $domains]} {
        incr last -1
    }
    if {$last == [llength $order] - 1} {
        return $order
    }
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}

proc scan_q_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "scan chains: [$inst getName] has no Q net"
    }
    return $net
}

# clock domains
set domains {}
set by_clock {}
foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
        continue
    }
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    dict set domains [$inst getName] $clock
    dict lappend by_clock $clock $inst
}
if {[lsort [dict keys $by_clock]] ne {eq_clk hclk}} {
    error "scan chains: flops on clocks [dict keys $by_clock], not eq_clk and hclk"
}
set ahb_flops [dict get $by_clock hclk]
set eq_flops [dict get $by_clock eq_clk]

# chain lengths within one flop, the hclk flops at the head of the first
set total [expr {[llength $ahb_flops] + [llength $eq_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
if {[llength $ahb_flops] > [lindex $lengths 0]} {
    error "scan chains: [llength $ahb_flops] hclk flops do not fit one chain"
}

# eq_clk flops in strips from west to east, one strip a chain
set eq_flops [lmap entry [lsort -integer -index 0 [lmap inst $eq_flops { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [expr {[lindex $lengths $chain] - ($chain == 0 ? [llength $ahb_flops] : 0)}]
    set strip [scan_order [lrange $eq_flops $start [expr {$start + $count - 1}]] $column_width $units]
    incr start $count
    lappend chains [scan_clear_end $strip $domains]
}

# hclk flops lead the first chain, joined to eq_clk through a latch open while hclk is low
set ahb_order [scan_clear_end [scan_order $ahb_flops $column_width $units] $domains]
set ahb_last [lindex $ahb_order end]
set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup]
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_release]
set lockup_net [odb::dbNet_create $block scan_lockup_out]
[$tie findITerm L_HI] connect $tie_net
[$lockup findITerm RESET_B] connect $tie_net
[$lockup findITerm D] connect [scan_q_net $ahb_last]
[$lockup findITerm GATE_N] connect [[$ahb_last findITerm CLK] getNet]
[$lockup findITerm Q] connect $lockup_net
lassign [$ahb_last getLocation] x y
foreach inst [list $lockup $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect

# The chains are stitched after the flow has buffered the ports, when the scan ports still had no
# loads or a constant, so each gets a buffer of its own beside its pin here. An input port drives the
# buffer, whose net is returned; an output port is driven by the buffer from the given net.
proc scan_port_buffer {bterm {source ""}} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_master] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_buffered]
    if {$source eq ""} {
        [$buffer findITerm A] connect [$bterm getNet]
    } else {
        $bterm disconnect
        $bterm connect $net
        [$buffer findITerm A] connect $source
    }
    [$buffer findITerm X] connect $net
    lassign [$bterm getFirstPinLocation] - x y
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    return $net
}

# stitch, with the chain definition that test pattern tools read beside the database
set stitched 0
set definition [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [scan_port_buffer [$block findBTerm "scan_in\[$chain\]"]]
    set members [lindex $chains $chain]
    if {$chain == 0} {
        set members [concat $ahb_order $members]
    }
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        if {$inst eq [lindex $chains 0 0]} {
            $scan_data connect $lockup_net
        } else {
            $scan_data connect $previous
        }
        set previous [scan_q_net $inst]
        incr stitched
        puts $definition "$chain [$inst getName]"
        if {$inst eq $ahb_last} {
            puts $definition "$chain [$lockup getName] lockup"
        }
    }

    # the port's buffer now takes the chain's end, or the port leaves its tie for a buffer
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_bterm getNet]
    set buffer ""
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer ne ""} {
        set input_iterm [$buffer findITerm A]
        set old_net [$input_iterm getNet]
        $input_iterm disconnect
        $input_iterm connect $previous
    } else {
        scan_port_buffer $out_bterm $previous
    }

    # a tie cell left without loads goes
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1 && [llength [$old_net getBTerms]] == 0 && [[lindex $iterms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $old_net
    }
    puts "scan chains: chain $chain, [llength $members] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
close $definition
global_connect
puts "scan chains: $stitched flops in $chain_count chains, [llength $ahb_flops] hclk flops ahead of a lockup latch in chain 0"
