# Metal-only change on the routed and filled database: spare cell pins leave their tie nets and are
# wired as eco/loss_flags.map lists, the touched nets lose their wires and are routed again by
# incremental global routing and the detailed router. No cell is added, removed, moved or resized,
# no net is removed, and neither fill nor legalization runs. The stage fails on any such change, on a
# removed net, on a net left without wire, on a new net without exactly one driver and on a router
# violation.
foreach name {LAYOUT_DB ECO_MAP ECO_DB ECO_REPORT ECO_DRC FASTROUTE_TCL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "wire spares: $name is not set"
    }
}
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc um {value} {
    return [format %.2f [expr {$value / 1000.0}]]
}

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return 0
    }
    return [$wire getLength]
}

# half perimeter of the pins' box, the estimate before routing
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_names {block} {
    set names {}
    foreach net [$block getNets] {
        lappend names [$net getName]
    }
    return $names
}

proc drivers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# the map, with every pin and net resolved against the database as read
set moves {}
set map [open $::env(ECO_MAP)]
set number 0
while {[gets $map line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        error "wire spares: $::env(ECO_MAP):$number: expected INSTANCE PIN NET, read '$line'"
    }
    lassign $line inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "wire spares: $::env(ECO_MAP):$number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "wire spares: $::env(ECO_MAP):$number: $inst_name has no pin $pin_name"
    }
    if {[string index $net_name 0] eq "="} {
        lassign [split [string range $net_name 1 end] /] from_inst from_pin
        set from [$block findInst $from_inst]
        if {$from eq "NULL" || [$from findITerm $from_pin] eq "NULL" || [[$from findITerm $from_pin] getNet] eq "NULL"} {
            error "wire spares: $::env(ECO_MAP):$number: no net on $net_name"
        }
        set net_name [[[$from findITerm $from_pin] getNet] getName]
    }
    set old [$iterm getNet]
    set spare [string match "spare_*" $inst_name]
    if {$spare && $old ne "NULL" && ![string match "spare_*_low" [$old getName]] && ![string match "spare_*_high" [$old getName]]} {
        error "wire spares: $inst_name/$pin_name is on [$old getName], not on its cluster's tie net"
    }
    lappend moves [list $inst $iterm $net_name $spare]
}
close $map

set before [cell_places $block]
set nets_before [net_names $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# pins onto their nets; a spare and its tie net are kept from repair by dont_touch, which a use lifts
set report [open $::env(ECO_REPORT) w]
set touched [dict create]
set created {}
foreach move $moves {
    lassign $move inst iterm net_name spare
    set old [$iterm getNet]
    if {$spare} {
        $inst setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType [expr {[string match "eco1_hclk*" $net_name] ? "CLOCK" : "SIGNAL"}]
        lappend created $net_name
    } elseif {[$net isDoNotTouch]} {
        error "wire spares: $net_name is dont_touch"
    }
    $iterm connect $net
    dict set touched $net_name $net
    puts $report "pin [$inst getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

# A tie net left with its tie cell alone is kept, as every net of release 1.2 is: it loses its wire
# below with the other touched nets and, having no pin to reach, gets none back. Its tie cell keeps
# its place and its output net.
set kept_ties {}
dict for {name net} $touched {
    if {[regexp {^spare_\d+_\d+_(low|high)$} $name] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend kept_ties $name
        puts $report "net $name: kept with its tie cell alone, no load left"
    }
}

# every touched net keeps one driver, and a new one has a load
set problems 0
dict for {name net} $touched {
    set count [drivers $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$count != 1} {
        puts $report "net $name: $count drivers"
        incr problems
    }
    if {$name in $created && $pins < 2} {
        puts $report "net $name: no load"
        incr problems
    }
}
if {$problems} {
    close $report
    error "wire spares: $problems nets with a wrong driver count or no load, see $::env(ECO_REPORT)"
}

set spans [dict create]
dict for {name net} $touched {
    dict set spans $name [list [wire_length $net] [pin_span $net]]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# faults that the guard below must catch
if {$fault eq "moved_cell"} {
    set inst [$block findInst _096495_]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
} elseif {$fault eq "unrouted_net"} {
    odb::dbWire_destroy [[$block findNet eco1_status_read] getWire]
} elseif {$fault eq "removed_net"} {
    set net [$block findNet [lindex $kept_ties 0]]
    set tie [lindex [$net getITerms] 0]
    [$tie getInst] setDoNotTouch 0
    $tie disconnect
    odb::dbNet_destroy $net
} elseif {$fault ne ""} {
    error "wire spares: unknown fault $fault"
}

# guard: the same cells, masters, places, orientations and states, and every net of two pins routed
set after [cell_places $block]
set moved 0
set resized 0
dict for {name place} $before {
    if {![dict exists $after $name]} {
        incr moved
        puts $report "removed: $name"
    } elseif {[lindex [dict get $after $name] 0] ne [lindex $place 0]} {
        incr resized
        puts $report "resized: $name"
    } elseif {[dict get $after $name] ne $place} {
        incr moved
        puts $report "moved: $name [lrange $place 1 end] -> [lrange [dict get $after $name] 1 end]"
    }
}
set added 0
dict for {name place} $after {
    if {![dict exists $before $name]} {
        incr added
        puts $report "added: $name"
    }
}
# no net of the database before the change is removed
set removed_nets 0
foreach name $nets_before {
    if {[$block findNet $name] eq "NULL"} {
        incr removed_nets
        puts $report "removed net: $name"
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[wire_length $net] == 0} {
        incr unrouted
        puts $report "unrouted: [$net getName]"
    }
}
# an empty report means no violation
set violations 0
if {[file exists $::env(ECO_DRC)]} {
    set drc [open $::env(ECO_DRC)]
    foreach line [split [read $drc] \n] {
        if {[string match "violation type*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
    if {!$violations && [file size $::env(ECO_DRC)] > 0} {
        error "wire spares: cannot read the router's report $::env(ECO_DRC)"
    }
}

dict for {name net} $touched {
    lassign [dict get $spans $name] wire_before span
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $report [format "net %-36s removed  wire before %9s um" $name [um $wire_before]]
        continue
    }
    puts $report [format "net %-36s %2d pins  wire before %9s um  pin span %9s um  wire after %9s um" $name \
        [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [um $wire_before] [um $span] [um [wire_length $net]]]
}
puts $report "nets touched: [dict size $touched], made: [llength $created], tie nets left without load: [llength $kept_ties], removed: $removed_nets"
puts $report "cells added: $added, removed or moved: $moved, resized: $resized, nets removed: $removed_nets, nets without wire: $unrouted, router violations: $violations"
close $report
if {$moved || $added || $resized || $removed_nets || $unrouted || $violations} {
    error "wire spares: $added cells added, $moved removed or moved, $resized resized, $removed_nets nets removed, $unrouted nets unrouted, $violations router violations"
}
write_db $::env(ECO_DB)
