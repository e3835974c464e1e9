foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# parasitics of the routed block with the kit's rules, and the capacitance scaled to the slow
# corner's as sign-off extracts it
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RISKY_SPEF).nominal
set nominal [open $::env(RISKY_SPEF).nominal]
set scaled [open $::env(RISKY_SPEF) w]
while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $::env(RC_SCALE) PF"
    }
    puts $scaled $line
}
close $nominal
close $scaled
read_spef $::env(RISKY_SPEF)

# functional constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "BLOCK" || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}
}

proc kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $name]} {
        return buffer
    }
    if {[regexp {^sg13g2_dlygate} $name]} {
        return delay
    }
    return logic
}

# inputs that a setup path of the functional mode ends at
proc data_pin {iterm} {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SET_B SCE SCD}}
}

proc signal_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} {
            continue
        }
        if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
            lappend nets $net
        }
    }
    return $nets
}

# the database keeps the escapes of the bus brackets in its names
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]] && [is_sequential $inst]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "risky nets: no register matches $pattern"
    }
    return $found
}

# nets and cells between the outputs of the start registers and the inputs of the end registers
proc cone {starts ends} {
    # back from the end registers' data inputs
    array set behind {}
    array set cells {}
    set queue {}
    foreach inst $ends {
        foreach iterm [$inst getITerms] {
            if {[data_pin $iterm] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[info exists behind($net)]} {
            continue
        }
        set behind($net) 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![is_sequential $inst] && ![info exists cells($inst)]} {
                set cells($inst) 1
                lappend queue {*}[signal_nets $inst in]
            }
        }
    }

    # forward from the start registers inside that cone
    array set ahead {}
    array set used {}
    set queue {}
    foreach inst $starts {
        lappend queue {*}[signal_nets $inst out]
    }
    set end_set {}
    foreach inst $ends {
        dict set end_set $inst 1
    }
    set sinks {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[info exists ahead($net)] || ![info exists behind($net)]} {
            continue
        }
        set ahead($net) 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $end_set $inst] && [data_pin $iterm]} {
                lappend sinks $iterm
            } elseif {[info exists cells($inst)] && ![info exists used($inst)]} {
                set used($inst) 1
                lappend queue {*}[signal_nets $inst out]
            }
        }
    }
    list [array names ahead] [array names used] [lsort -unique $sinks]
}

# every net and cell that the start register reaches within the cycle
proc fanout_cone {start} {
    array set seen {}
    array set used {}
    set sinks {}
    set queue [signal_nets $start out]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_sequential $inst]} {
                if {[data_pin $iterm]} {
                    lappend sinks $iterm
                }
            } elseif {![info exists used($inst)]} {
                set used($inst) 1
                lappend queue {*}[signal_nets $inst out]
            }
        }
    }
    list [array names seen] [array names used] $sinks
}

# the register's net, the gates on it and the buffer trees that those gates drive
proc gate_trees {start} {
    set nets [signal_nets $start out]
    set cells {}
    set sinks {}
    set queue {}
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_sequential $inst]} {
            if {[data_pin $iterm]} {
                lappend sinks $iterm
            }
        } else {
            lappend cells $inst
            lappend queue {*}[signal_nets $inst out]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![is_sequential $inst] && [kind $inst] ne "logic"} {
                lappend cells $inst
                lappend queue {*}[signal_nets $inst out]
            } elseif {![is_sequential $inst] || [data_pin $iterm]} {
                lappend sinks $iterm
            }
        }
    }
    list $nets $cells $sinks
}

proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    get_pins [string map {[ \\[ ] \\]} $name]
}

proc sta_cell {inst} {
    get_cells [string map {[ \\[ ] \\]} [$inst getName]]
}

proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "risky nets: [$net getName] has no routed wire"
    }
    expr {double([$wire getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# routed length and extent of the nets, the longest of them and the cells between by kind
proc measure {nets cells} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0.0
    set longest 0.0
    set x0 {}
    foreach net $nets {
        set net_um [net_length $net]
        set length [expr {$length + $net_um}]
        set longest [expr {max($longest, $net_um)}]
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    set counts [dict create buffer 0 delay 0 logic 0]
    foreach inst $cells {
        dict incr counts [kind $inst]
    }
    list $length $longest [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }] $counts
}

# mean place of the cells
proc centroid {insts} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $insts]
    format "%.0f/%.0f" [expr {$x / $count / $units}] [expr {$y / $count / $units}]
}

proc worst_path {arguments} {
    set worst {}
    foreach path [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "risky nets: no timed path for $arguments"
    }
    return $worst
}

set report [open $::env(RISKY_REPORT) w]
set details [open $::env(RISKY_PATHS) w]
puts $report [format "%-8s %-22s %5s %8s %7s  %-20s %-10s %-10s %5s %4s %4s %5s %7s  %s" \
    group segment nets wire_um longest "span_um x0 y0 x1 y1" from_um to_um sinks buf dly logic slack "worst path"]

# timing_arguments select the paths through the segment
proc report_segment {group segment nets cells starts sinks timing_arguments} {
    if {[llength $sinks] == 0} {
        error "risky nets: $group, $segment reaches no sink"
    }
    lassign [measure $nets $cells] length longest box counts
    lassign [worst_path $timing_arguments] slack start end
    set ends [lsort -unique [lmap iterm $sinks { $iterm getInst }]]
    puts $::report [format "%-8s %-22s %5d %8.0f %7.0f  %-20s %-10s %-10s %5d %4d %4d %5d %7.3f  %s -> %s" \
        $group $segment [llength $nets] $length $longest [format "%.0f %.0f %.0f %.0f" {*}$box] \
        [centroid $starts] [centroid $ends] [llength $sinks] \
        [dict get $counts buffer] [dict get $counts delay] [dict get $counts logic] $slack $start $end]
    puts $::details "$group, $segment"
    report_checks {*}$timing_arguments -path_delay max -fields {cap slew fanout} -format full_clock_expanded -digits 3 \
        > $::env(RISKY_PATHS).part
    set part [open $::env(RISKY_PATHS).part]
    puts $::details [read $part]
    close $part
    list $length $slack
}

# lane counts as built
set ff_lanes 0
set fb_lanes 0
foreach inst [$block getInsts] {
    if {[regexp {^u_tap_array\.gen_(ff|fb)\[(\d+)\]\.} [plain_name $inst] -> side lane]} {
        set ${side}_lanes [expr {max([set ${side}_lanes], $lane + 1)}]
    }
}
if {$ff_lanes == 0 || $fb_lanes == 0} {
    error "risky nets: no lanes found"
}
puts "risky nets: $ff_lanes feedforward and $fb_lanes feedback lanes"

proc lane {side index} {
    return "^u_tap_array\\.gen_${side}\\\[$index\\\]\\.u_lane\\."
}

# sample from the pin registers to feedforward lane 0, then one register per hop
set segments {}
lappend segments sample "buffer to FF lane 0" {^u_sample_buffer\.} "[lane ff 0]x_lane\\\["
for {set j 1} {$j < $ff_lanes} {incr j} {
    lappend segments sample "FF lane [expr {$j - 1}] to $j" "[lane ff [expr {$j - 1}]]x_lane\\\[" "[lane ff $j]x_lane\\\["
}

# scaled errors: lane 0 takes them unregistered, the others one register per hop
foreach side {ff fb} {
    set lanes [set ${side}_lanes]
    set group "error_[string toupper $side]"
    lappend segments $group "queue to output" "^u_error_unit\\.${side}_queue\\\[" "^u_error_unit\\.eps_${side}_(re|im)\\\["
    lappend segments $group "error unit to lane 0" "^u_error_unit\\.eps_${side}_(re|im)\\\[" "[lane $side 0]update_"
    lappend segments $group "error unit to lane 1" "^u_error_unit\\.eps_${side}_(re|im)\\\[" "[lane $side 1]eps_lane\\\["
    for {set j 1} {$j < $lanes} {incr j} {
        lappend segments $group "lane $j taps" "[lane $side $j]eps_lane\\\[" "[lane $side $j]update_"
        if {$j + 1 < $lanes} {
            lappend segments $group "lane $j to [expr {$j + 1}]" "[lane $side $j]eps_lane\\\[" "[lane $side [expr {$j + 1}]]eps_lane\\\["
        }
    }
}

# decision loop and filter output, whose ends the floorplan puts side by side
lappend segments decision "slicer to FB lane 0" {^u_slicer\.q_(re|im)\[} "[lane fb 0]stage_(sum|carry)\\\["
lappend segments decision "FB lane 0 to slicer" "[lane fb 0](product|gen_tap\\\[1\\\]\\.partial_register)\\\[" {^u_slicer\.z_(re|im)\[}
lappend segments output "FF lane 0 to derotator" "[lane ff 0]gen_tap\\\[0\\\]\\.partial_register\\\[" {^u_derotator\.}

# a net or cell that two segments share counts once in its group
set group_nets [dict create]
set group_cells [dict create]
array set worst {}
foreach {group segment from_pattern to_pattern} $segments {
    set starts [instances $from_pattern]
    lassign [cone $starts [instances $to_pattern]] nets cells sinks
    set driving {}
    foreach inst $starts {
        foreach net [signal_nets $inst out] {
            if {$net in $nets} {
                lappend driving $inst
                break
            }
        }
    }
    set from [lmap inst $starts { sta_cell $inst }]
    set to [lmap iterm $sinks { sta_pin $iterm }]
    lassign [report_segment $group $segment $nets $cells $driving $sinks [list -from $from -to $to]] length slack
    foreach net $nets {
        dict set group_nets $group $net 1
    }
    foreach inst $cells {
        dict set group_cells $group $inst 1
    }
    set worst($group) [expr {[info exists worst($group)] ? min($worst($group), $slack) : $slack}]
}

# hold reaches its sinks through the gates of advance and their buffer trees
set hold_register [instances {^u_turn_control\.hold\$}]
if {[llength $hold_register] != 1} {
    error "risky nets: [llength $hold_register] hold registers"
}
set hold_cell [sta_cell $hold_register]
lassign [gate_trees $hold_register] nets cells sinks
report_segment hold "gates and buffer trees" $nets $cells $hold_register $sinks \
    [list -from $hold_cell -through [lmap iterm $sinks { sta_pin $iterm }]]
lassign [fanout_cone $hold_register] nets cells sinks
lassign [report_segment hold "whole cone" $nets $cells $hold_register $sinks [list -from $hold_cell]] length slack
foreach net $nets {
    dict set group_nets hold $net 1
}
foreach inst $cells {
    dict set group_cells hold $inst 1
}
set worst(hold) $slack

# what hold reaches, by kind of sink, with the farthest of each
lassign [$hold_register getLocation] hold_x hold_y
set sink_pins [dict create]
set farthest [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set sink "SRAM [[$iterm getMTerm] getName]"
    } elseif {[regexp {gcp} [$master getName]]} {
        set sink [expr {[regexp {^u_tap_array\.gen_} [plain_name $inst]] ? "lane clock gate" : "other clock gate"}]
    } else {
        set sink register
    }
    dict lappend sink_pins $sink [sta_pin $iterm]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $hold_x) + abs($y - $hold_y)) / $units}]
    if {![dict exists $farthest $sink] || $distance > [lindex [dict get $farthest $sink] 0]} {
        dict set farthest $sink [list $distance [plain_name $inst]]
    }
}
puts $report ""
puts $report [format "hold register at %.0f %.0f um" [expr {double($hold_x) / $units}] [expr {double($hold_y) / $units}]]
puts $report [format "%-18s %5s %7s  %-11s %s" sink count slack farthest_um "farthest sink"]
foreach sink [lsort [dict keys $sink_pins]] {
    set pins [dict get $sink_pins $sink]
    set slack [lindex [worst_path [list -from $hold_cell -to $pins]] 0]
    puts $report [format "%-18s %5d %7.3f  %-11.0f %s" $sink [llength $pins] $slack {*}[dict get $farthest $sink]]
}

# Reach is the largest Manhattan distance from a source register's output pin to a data pin that
# it reaches within the cycle. The error's lane registers are sources of their own hops, and the
# span is the largest distance from the error unit's registers to any sink of the chain.
proc pin_place {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "risky nets: [plain_name $inst] drives no net"
}

proc manhattan {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set reach_groups {}
lappend reach_groups decision decision_cone {^u_slicer\.q_(re|im)\[} {}
foreach side {ff fb} {
    set hops {}
    for {set j 1} {$j < [set ${side}_lanes]} {incr j} {
        lappend hops "[lane $side $j]eps_lane\\\["
    }
    lappend reach_groups "error_[string toupper $side]" "error_[string toupper $side]_chain" \
        "^u_error_unit\\.eps_${side}_(re|im)\\\[" $hops
}
lappend reach_groups hold hold {^u_turn_control\.hold\$} {}

puts $report ""
puts $report "farthest reach, Manhattan from a source register's output pin to the data pins it reaches in one cycle"
puts $report [format "%-8s %-15s %7s %5s %8s %4s %4s %5s %5s %8s %8s %7s  %s" \
    group net_list sources nets wire_um buf dly logic sinks reach_um span_um slack "farthest source -> sink"]
array set reach {}
foreach {group listed source_pattern hop_patterns} $reach_groups {
    set sources [instances $source_pattern]
    set origins [lmap inst $sources { pin_place [output_pin $inst] }]
    foreach pattern $hop_patterns {
        lappend sources {*}[instances $pattern]
    }
    array unset cone_nets
    array unset cone_cells
    array set cone_nets {}
    array set cone_cells {}
    set sink_count 0
    set farthest {0.0 {}}
    set span 0.0
    foreach inst $sources {
        lassign [fanout_cone $inst] nets cells sinks
        if {[llength $sinks] == 0} {
            error "risky nets: [plain_name $inst] reaches no data pin"
        }
        foreach net $nets {
            set cone_nets($net) 1
        }
        foreach cell $cells {
            set cone_cells($cell) 1
        }
        incr sink_count [llength $sinks]
        set from [pin_place [output_pin $inst]]
        foreach iterm $sinks {
            set to [pin_place $iterm]
            set distance [manhattan $from $to]
            if {$distance > [lindex $farthest 0]} {
                set farthest [list $distance "[plain_name $inst] -> [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
            }
            foreach origin $origins {
                set span [expr {max($span, [manhattan $origin $to])}]
            }
        }
    }
    lassign [measure [array names cone_nets] [array names cone_cells]] length longest box counts
    set slack [lindex [worst_path [list -from [lmap inst $sources { sta_cell $inst }]]] 0]
    set span_text [format "%8s" --]
    if {[llength $hop_patterns]} {
        set span_text [format "%8.0f" $span]
    }
    puts $report [format "%-8s %-15s %7d %5d %8.0f %4d %4d %5d %5d %8.0f %s %7.3f  %s" \
        $group $listed [llength $sources] [array size cone_nets] $length \
        [dict get $counts buffer] [dict get $counts delay] [dict get $counts logic] $sink_count \
        [lindex $farthest 0] $span_text $slack [lindex $farthest 1]]
    set reach($group) [lindex $farthest 0]
    if {$listed ne $group} {
        foreach net [array names cone_nets] {
            dict set group_nets $listed $net 1
        }
    }
}

# registers behind the decision outputs, through buffers, inverters and delay cells only
puts $report ""
puts $report "decision outputs, Manhattan from the driving register's output pin to the port's pin"
puts $report [format "%-12s %8s %4s %8s  %s" port distance buf wire_um register]
set pin_distances {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![regexp {^dec_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set buffers 0
    set length 0.0
    while 1 {
        set length [expr {$length + [net_length $net]}]
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1} {
            error "risky nets: [$net getName] has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            break
        }
        if {[kind $inst] eq "logic"} {
            error "risky nets: [$bterm getName] is driven through [[$inst getMaster] getName] [plain_name $inst]"
        }
        incr buffers
        set net [lindex [signal_nets $inst in] 0]
    }
    set distance [manhattan [pin_place $driver] [pin_place $bterm]]
    lappend pin_distances $distance
    puts $report [format "%-12s %8.0f %4d %8.0f  %s" [$bterm getName] $distance $buffers $length [plain_name $inst]]
}
if {[llength $pin_distances] == 0} {
    error "risky nets: no dec_ output ports"
}
puts $report [format "decision outputs: %d ports, max %.0f um, mean %.0f um, %d over %.0f um" \
    [llength $pin_distances] [tcl::mathfunc::max {*}$pin_distances] \
    [expr {[tcl::mathop::+ {*}$pin_distances] / [llength $pin_distances]}] \
    [llength [lmap distance $pin_distances { expr {$distance > $::env(PIN_REACH_UM) ? 1 : [continue]} }]] $::env(PIN_REACH_UM)]

# net lists of the groups, for the power script
set listing [open $::env(RISKY_NETS) w]
puts $listing "# generated by flow/report_risky_nets.tcl from $::env(LAYOUT_DB)"
puts $listing "group\tnet"
foreach group [lsort [dict keys $group_nets]] {
    foreach net [lsort [lmap net [dict keys [dict get $group_nets $group]] { $net getName }]] {
        puts $listing "$group\t$net"
    }
}
close $listing

# the block as a whole, to tell the layout
set block_length 0.0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set block_length [expr {$block_length + [net_length $net]}]
    }
}
puts $report ""
foreach group [lsort [array names worst]] {
    set length 0.0
    foreach net [dict keys [dict get $group_nets $group]] {
        set length [expr {$length + [net_length $net]}]
    }
    set counts [dict create buffer 0 delay 0 logic 0]
    foreach inst [dict keys [dict get $group_cells $group]] {
        dict incr counts [kind $inst]
    }
    set reach_text [format "%8s" --]
    if {[info exists reach($group)]} {
        set reach_text [format "%5.0f um" $reach($group)]
    }
    puts $report [format "total %-8s %5d nets, wire %8.0f um, %4d buffers, %3d delay cells, reach %s, worst setup slack %7.3f ns" \
        $group [dict size [dict get $group_nets $group]] $length [dict get $counts buffer] [dict get $counts delay] \
        $reach_text $worst($group)]
}
puts $report [format "block: routed wire %.0f um, worst setup slack %.3f ns" $block_length [sta::worst_slack -max]]
close $report
close $details
file delete $::env(RISKY_PATHS).part
puts "risky nets: report in $::env(RISKY_REPORT), group nets in $::env(RISKY_NETS)"
