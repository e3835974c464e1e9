# Metal-only repair of the equalizer reset's buffer tree on the routed and filled database. Each line of
# ECO_MAP names an input pin of a buffer of the tree and another buffer of the same tree: the pin leaves
# its net for the net that the other buffer drives, so that a path can skip buffers between. The
# touched nets lose their wires and are routed again by incremental global routing and the detailed
# router. The stage fails unless both nets carry eq_rst_n through buffers alone, and on any added,
# removed, moved or resized cell, a removed net, a net left without wire, a net without exactly one
# driver or a router violation.
#
#   LAYOUT_DB    routed and filled database (5_3_fillcell.odb)
#   ECO_MAP      lines of: instance pin buffer; # starts a comment
#   ECO_DB       database written after the change
#   ECO_REPORT   the moves, the touched nets with their wire before and after, and the guard's counts
#   ECO_DRC      the detailed router's violation report
#   ECO_FAULT    a fault for the guard to catch: foreign_net moves the first pin onto a net that does
#                not carry the reset
foreach name {LAYOUT_DB ECO_MAP ECO_DB ECO_REPORT ECO_DRC FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "reset tree eco: $name is not set"
    }
}
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
if {$fault ni {"" foreign_net}} {
    error "reset tree eco: unknown fault $fault"
}
set reset_port eq_rst_n
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc um {value} {
    return [format %.2f [expr {$value / 1000.0}]]
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc output_net {inst} {
    set out [$inst findITerm X]
    if {$out eq "NULL" || $out eq ""} {
        return NULL
    }
    return [$out getNet]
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

# the input port that a net carries through buffers alone, or an empty string
proc net_source {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
    }
    return ""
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

# the map
set moves {}
set map [open $::env(ECO_MAP)]
set line_number 0
foreach line [split [read $map] \n] {
    incr line_number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 3} {
        error "reset tree eco: $::env(ECO_MAP) line $line_number: not 'instance pin buffer'"
    }
    lassign $line inst_name pin_name driver_name
    set inst [$block findInst $inst_name]
    set driver [$block findInst $driver_name]
    if {$inst eq "NULL" || $driver eq "NULL"} {
        error "reset tree eco: line $line_number: no instance $inst_name or $driver_name"
    }
    if {![is_buffer $inst] || ![is_buffer $driver]} {
        error "reset tree eco: line $line_number: $inst_name or $driver_name is not a buffer"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "reset tree eco: line $line_number: $inst_name has no input pin $pin_name"
    }
    lappend moves [list $inst $iterm $driver]
}
close $map
if {![llength $moves]} {
    error "reset tree eco: $::env(ECO_MAP) moves no pin"
}

set before [cell_places $block]
set nets_before [lmap net [$block getNets] { $net getName }]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set report [open $::env(ECO_REPORT) w]
set touched [dict create]
set first 1
foreach move $moves {
    lassign $move inst iterm driver
    set old [$iterm getNet]
    set net [output_net $driver]
    if {$fault eq "foreign_net" && $first} {
        # the first signal net with one driver that does not carry the reset
        foreach candidate [$block getNets] {
            if {![$candidate isSpecial] && [drivers $candidate] == 1 && [net_source $candidate] eq ""} {
                set net $candidate
                break
            }
        }
    }
    set first 0
    set old_source [expr {$old eq "NULL" ? "" : [net_source $old]}]
    set new_source [expr {$net eq "NULL" ? "" : [net_source $net]}]
    if {$old_source ne $reset_port || $new_source ne $reset_port} {
        close $report
        error "reset tree eco: [$inst getName]/[[$iterm getMTerm] getName] would move from a net of\
            '$old_source' to a net of '$new_source', both must carry $reset_port through buffers"
    }
    foreach tree_net [list $old $net] {
        if {[$tree_net isDoNotTouch]} {
            error "reset tree eco: [$tree_net getName] is dont_touch"
        }
        dict set touched [$tree_net getName] $tree_net
    }
    $iterm disconnect
    $iterm connect $net
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    puts $report "pin [$inst getName]/[[$iterm getMTerm] getName] at [um $x], [um $y] um: [$old getName] ->\
        [$net getName], driven by [$driver getName] ([[$driver getMaster] getName]) at [um $dx], [um $dy] um"
}

# each touched net keeps one driver and a load, and still carries the reset
set problems 0
dict for {name net} $touched {
    if {[drivers $net] != 1 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [net_source $net] ne $reset_port} {
        puts $report "net $name: [drivers $net] drivers, [llength [$net getITerms]] pins, source '[net_source $net]'"
        incr problems
    }
}
if {$problems} {
    close $report
    error "reset tree eco: $problems nets with a wrong driver count, no load or another source"
}

set wires_before [dict create]
dict for {name net} $touched {
    dict set wires_before $name [wire_length $net]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# guard: the same cells, masters, places, orientations and states, no net removed, every net routed
set after [cell_places $block]
set moved 0
set resized 0
set added 0
dict for {name place} $before {
    if {![dict exists $after $name]} {
        incr moved
        puts $report "removed: $name"
    } elseif {[lindex [dict get $after $name] 0] ne [lindex $place 0]} {
        incr resized
        puts $report "resized: $name"
    } elseif {[dict get $after $name] ne $place} {
        incr moved
        puts $report "moved: $name"
    }
}
dict for {name place} $after {
    if {![dict exists $before $name]} {
        incr added
        puts $report "added: $name"
    }
}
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
        error "reset tree eco: cannot read the router's report $::env(ECO_DRC)"
    }
}
dict for {name net} $touched {
    puts $report [format "net %-20s %3d pins  wire before %9s um  after %9s um" $name \
        [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [um [dict get $wires_before $name]] \
        [um [wire_length $net]]]
}
puts $report "cells added: $added, removed or moved: $moved, resized: $resized, nets removed: $removed_nets,\
    nets without wire: $unrouted, router violations: $violations"
close $report
if {$moved || $added || $resized || $removed_nets || $unrouted || $violations} {
    error "reset tree eco: $added cells added, $moved removed or moved, $resized resized, $removed_nets nets removed,\
        $unrouted nets unrouted, $violations router violations"
}
write_db $::env(ECO_DB)
