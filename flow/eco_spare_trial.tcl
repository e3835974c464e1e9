# A trial of a metal-only change on the routed block, as the next release would make one: a spare
# buffer is put into one net, so that the function stays and the equivalence check still holds.
# Every cell keeps its master, place and orientation; only the nets that change lose their wires
# and are routed again, by incremental global routing and the detailed router.
#
#   LAYOUT_DB     routed and filled database (6_1_fill.odb)
#   ECO_SPARE     spare buffer to use (a cluster's _buf)
#   ECO_SINK      instance whose input pin is moved behind the spare
#   ECO_SINK_PIN  that pin
#   ECO_DB        database written after the change
#   ECO_REPORT    summary of the change: nets touched, wire before and after, router violations
foreach name {LAYOUT_DB ECO_SPARE ECO_SINK ECO_SINK_PIN ECO_DB ECO_REPORT ECO_DRC MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco trial: $name is not set"
    }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set spare [$block findInst $::env(ECO_SPARE)]
set sink_inst [$block findInst $::env(ECO_SINK)]
if {$spare eq "NULL" || $spare eq "" || $sink_inst eq "NULL" || $sink_inst eq ""} {
    error "eco trial: no instance $::env(ECO_SPARE) or $::env(ECO_SINK)"
}
if {[[$spare getMaster] getName] ne "sg13g2_buf_4"} {
    error "eco trial: $::env(ECO_SPARE) is a [[$spare getMaster] getName], not a spare buffer"
}
set spare_in [$spare findITerm A]
set spare_out [$spare findITerm X]
set sink [$sink_inst findITerm $::env(ECO_SINK_PIN)]
set net [$sink getNet]
set tie_net [$spare_in getNet]
if {[$spare_out getNet] ne "NULL" && [$spare_out getNet] ne ""} {
    error "eco trial: the spare's output is already connected"
}
if {$tie_net eq "NULL" || $tie_net eq "" || ![string match "*_low" [$tie_net getName]]} {
    error "eco trial: the spare's input is not on its cluster's tie net"
}
if {$net eq "NULL" || $net eq ""} {
    error "eco trial: $::env(ECO_SINK)/$::env(ECO_SINK_PIN) has no net"
}

# cells and places before the change, to show that none moved
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places $block]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return 0
    }
    return [$wire getLength]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the spare's input leaves its tie and joins the net; the sink moves to a new net from the spare's output.
# A spare and its tie net are kept from the flow's repair by dont_touch, which a use of them lifts.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
foreach dont_touch_net [list $net] {
    if {[$dont_touch_net isDoNotTouch]} {
        error "eco trial: [$dont_touch_net getName] is dont_touch"
    }
}
$spare_in disconnect
$spare_in connect $net
$sink disconnect
set new_net [odb::dbNet_create $block eco_$::env(ECO_SPARE)]
$new_net setSigType SIGNAL
$spare_out connect $new_net
$sink connect $new_net

set touched [list $net $tie_net $new_net]
set report [open $::env(ECO_REPORT) w]
puts $report "spare $::env(ECO_SPARE) at [lmap v [$spare getLocation] {expr {$v / 1000.0}}] um"
puts $report "sink $::env(ECO_SINK)/$::env(ECO_SINK_PIN) at [lmap v [$sink_inst getLocation] {expr {$v / 1000.0}}] um"
foreach touched_net $touched {
    set length [wire_length $touched_net]
    puts $report "net [$touched_net getName]: [llength [$touched_net getITerms]] pins, wire before [expr {$length / 1000.0}] um"
    set wire [$touched_net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

set after [cell_places $block]
set moved 0
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        incr moved
        puts $report "moved or removed: $name"
    }
}
set added [expr {[dict size $after] - [dict size $before]}]
foreach touched_net $touched {
    puts $report "net [$touched_net getName]: wire after [expr {[wire_length $touched_net] / 1000.0}] um"
}
set unrouted 0
foreach routed_net [$block getNets] {
    if {[$routed_net isSpecial] || [llength [$routed_net getITerms]] + [llength [$routed_net getBTerms]] < 2} {
        continue
    }
    if {[wire_length $routed_net] == 0} {
        incr unrouted
        puts $report "unrouted: [$routed_net getName]"
    }
}
puts $report "cells moved or removed: $moved, cells added: $added, nets without wire: $unrouted"
close $report
if {$moved || $added || $unrouted} {
    error "eco trial: $moved cells moved, $added added, $unrouted nets unrouted"
}
write_db $::env(ECO_DB)
