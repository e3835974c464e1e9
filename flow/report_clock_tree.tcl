# sign-off's extraction of a routed layout, or the flow's estimate of a placed one, whose wire
# values need the flow's corner names
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {!$extracted} {
    define_corners slow fast
}
foreach lib $::env(LIBERTY) {
    if {$extracted} {
        read_liberty $lib
    } else {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
}
if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $::env(LAYOUT_DEF)
} else {
    read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {$extracted} {
    read_spef $::env(SPEF)
    set corner [sta::cmd_corner]
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set corner [sta::find_corner slow]
}

# The activity file names pins as sign-off does. The tree's own cells take the activity of the
# port or gate output above them, so that a tree with other buffer names is costed alike.
set with_power [expr {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""}]
# The file sets densities in transitions per second through the timer's own setters, which
# this shell may lack, so they are given as set_power_activity in transitions per ns.
proc set_pin_density {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
if {$with_power} {
    namespace eval ::so {}
    if {[info commands ::sta::set_power_pin_activity] eq ""} {
        proc ::sta::set_power_pin_activity {pin density duty} {
            set_pin_density $pin $density $duty
        }
        proc ::sta::set_power_input_port_activity {port density duty} {
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        }
    }
    source $::env(ACTIVITY)
}

proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    get_pins [string map {[ \\[ ] \\]} $name]
}

proc activity_of {name} {
    set key [string map {\\ {} / .} $name]
    if {[info exists ::so::activity($key)]} {
        return $::so::activity($key)
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]
}

proc is_gate {inst} {
    expr {[$inst findITerm GCLK] ne "NULL"}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc wire_capacitance {net} {
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {$sta_net eq ""} {
        return ""
    }
    expr {[$sta_net wire_capacitance $::corner max] * 1e15}
}

# rows: clock kind level gates name cell driver fanout wire_ff x_um y_um internal_w switching_w clock_internal_w,
# and the gates' sink centroids
set rows {}
set cell_rows {}
set sink_rows {}
set centroids {}

proc walk {clock net driver level gates density duty} {
    set ::tree_nets([$net getName]) 1
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set x [expr {$x / double($::units)}]
        set y [expr {$y / double($::units)}]
        if {[is_buffer $inst] || [is_gate $inst]} {
            set output [output_iterm $inst]
            set below $gates
            if {[is_gate $inst]} {
                lassign [activity_of [$inst getName]/GCLK] density duty
                incr below
                set kind gate
            } else {
                set kind buffer
            }
            if {$::with_power && [activity_of [$inst getName]/[[$output getMTerm] getName]] eq "" && $density ne ""} {
                lappend ::unannotated([list $density $duty]) [sta_pin $output]
            }
            lappend ::cell_rows [list [llength $::rows] $inst]
            set out_net [$output getNet]
            set fanout [expr {[llength [$out_net getITerms]] - 1}]
            lappend ::rows [list $clock $kind $level $gates [$inst getName] [[$inst getMaster] getName] $driver $fanout \
                [wire_capacitance $out_net] $x $y "" "" ""]
            set below_sinks [walk $clock $out_net [$inst getName] [expr {$level + 1}] $below $density $duty]
            if {$kind eq "gate" && [llength $below_sinks]} {
                set sx 0.0
                set sy 0.0
                foreach sink $below_sinks {
                    set sx [expr {$sx + [lindex $sink 0]}]
                    set sy [expr {$sy + [lindex $sink 1]}]
                }
                set count [llength $below_sinks]
                lappend ::centroids [list $clock [$inst getName] $count $x $y [expr {$sx / $count}] [expr {$sy / $count}]]
            }
            lappend sinks {*}$below_sinks
        } else {
            lappend ::sink_rows [list [llength $::rows] $inst]
            lappend ::rows [list $clock sink $level $gates [$inst getName]/[[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] $driver 0 "" $x $y "" "" ""]
            lappend sinks [list $x $y]
        }
    }
    return $sinks
}

foreach clock $::env(CLOCK_PORTS) {
    set net [[$block findBTerm $clock] getNet]
    lassign [activity_of $clock] density duty
    lappend rows [list $clock port 0 0 $clock "" "" [llength [$net getITerms]] [wire_capacitance $net] "" "" "" "" ""]
    walk $clock $net $clock 1 0 $density $duty
}

# activities are set once for each source, as every change makes the timer propagate them again
if {$with_power} {
    foreach {activity pins} [array get unannotated] {
        set_power_activity -pins $pins -density [expr {[lindex $activity 0] * 1e-9}] -duty [lindex $activity 1]
    }
    foreach entry $cell_rows {
        lassign $entry row inst
        set power [sta::instance_power [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $corner]
        lset rows $row 11 [lindex $power 0]
        lset rows $row 12 [lindex $power 1]
    }
}

# A sink's clock share is its internal power with every other pin held still, given once an
# instance, as an SRAM has two clock pins.
if {$with_power} {
    set still {}
    foreach entry $sink_rows {
        set inst [lindex $entry 1]
        if {[info exists counted($inst)]} {
            continue
        }
        set counted($inst) 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![info exists tree_nets([[$iterm getNet] getName])]
                    && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend still [sta_pin $iterm]
            }
        }
    }
    set_power_activity -pins $still -density 0 -duty 0
    array unset counted
    foreach entry $sink_rows {
        lassign $entry row inst
        if {[info exists counted($inst)]} {
            lset rows $row 13 0.0
            continue
        }
        set counted($inst) 1
        lset rows $row 13 [lindex [sta::instance_power [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $corner] 0]
    }
}

set table [open $::env(TREE_TABLE) w]
puts $table [join {clock kind level gates name cell driver fanout wire_ff x_um y_um internal_w switching_w clock_internal_w} \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table
set table [open $::env(GATE_TABLE) w]
puts $table [join {clock gate sinks x_um y_um centroid_x_um centroid_y_um} \t]
foreach row $centroids {
    puts $table [join $row \t]
}
close $table
puts "clock tree: [llength $rows] rows, [llength $centroids] gates"
