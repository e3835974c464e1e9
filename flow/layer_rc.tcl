# Sign-off extracts the slow corner at 1.12 times the kit's nominal wire capacitance and the fast
# corner at 0.88 times, so the platform's wire values are scaled so for each corner. At nominal
# values repair left a 1,562 um net at 280 fF, which sign-off read as 308.5 fF against 300.
proc scaled_rc {command args} {
    set index [lsearch -exact $args -capacitance]
    if {$index >= 0} {
        lset args $index+1 [expr {[lindex $args $index+1] * $::rc_scale}]
    }
    uplevel #0 [list $command -corner $::rc_corner {*}$args]
}

# The platform gives every via a tenth of the resistance that the technology LEF gives and
# sign-off extracts with, so the cuts take the LEF's values, read from the file since the
# database holds whatever an earlier stage set.
set tech_lef [open $::env(TECH_LEF)]
set layer ""
set type ""
while {[gets $tech_lef line] >= 0} {
    if {[regexp {^(VIA|VIARULE|SITE|MACRO)\M} $line]} {
        set type ""
    }
    regexp {^LAYER (\S+)} $line -> layer
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        set ::cut_ohms($layer) $ohms
    }
}
close $tech_lef
if {![array size ::cut_ohms]} {
    error "no cut resistance in $::env(TECH_LEF)"
}

rename set_layer_rc nominal_set_layer_rc
rename set_wire_rc nominal_set_wire_rc
proc set_layer_rc {args} {
    scaled_rc nominal_set_layer_rc {*}$args
}
proc set_wire_rc {args} {
    scaled_rc nominal_set_wire_rc {*}$args
}

set corner_scales {}
foreach {rc_name rc_factor} {slow 1.12 fast 0.88} {
    if {$rc_name in [lmap rc_scene [sta::scenes] { $rc_scene name }]} {
        dict set corner_scales $rc_name $rc_factor
    }
}
if {![dict size $corner_scales]} {
    error "no slow or fast corner defined"
}
foreach {::rc_corner ::rc_scale} $corner_scales {
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach cut [lsort [array names ::cut_ohms]] {
        set_layer_rc -via $cut -resistance [expr {$::cut_ohms($cut) / 1000.0}]
    }
}

rename set_layer_rc {}
rename set_wire_rc {}
rename nominal_set_layer_rc set_layer_rc
rename nominal_set_wire_rc set_wire_rc

# With the values per layer, short nets read up to 2.5 times the capacitance that sign-off
# extracts and clock trunks up to 1.9 times, and coupled long nets 15% less, so the estimates
# forecast the extraction from the kit's rules, with which sign-off extracts. The forecast takes
# one set of rules for every corner, so a session with both corners scales them to the slow one,
# where setup is repaired. There the fast corner reads 1.27 times the capacitance that sign-off
# extracts for it, which put the eq_clk tree 0.09 ns and the hclk tree 0.07 ns late at the clock
# crossings, so a session of the fast corner alone gets the rules scaled to it.
proc load_estimate_rules {rules_scale} {
    set kit_rules [open $::env(RCX_RULES)]
    set scaled_rules [file tempfile ::estimate_rules rules]
    set table ""
    while {[gets $kit_rules line] >= 0} {
        regexp {^Metal \d+ (\S+)} $line -> table
        lassign $line distance coupling fringe resistance
        if {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict $distance]
                && [string is double -strict $coupling] && [string is double -strict $fringe]} {
            set line [format "%s %g %g %s" $distance [expr {$coupling * $rules_scale}] [expr {$fringe * $rules_scale}] $resistance]
        }
        puts $scaled_rules $line
    }
    close $kit_rules
    close $scaled_rules
    uplevel #0 [list source $::env(ESTIMATE_RULES_TCL)]
    file delete $::estimate_rules
}

proc estimate_current_parasitics {} {
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Hold is repaired at the fast corner, so with both corners loaded hold repair reads the rules
# scaled to the fast corner and setup repair those of the slow corner. With the slow rules at
# both corners the crossings alone took 533 hold cells for 0.2 ns of extra uncertainty.
proc split_repair_timing {args} {
    if {"-setup" in $args || "-recover_power" in $args} {
        return [uplevel 1 [list ::nominal_repair_timing {*}$args]]
    }
    if {"-hold" ni $args} {
        uplevel 1 [list ::nominal_repair_timing -setup {*}$args]
        lappend args -hold
    }
    load_estimate_rules [dict get $::corner_scales fast]
    estimate_current_parasitics
    catch {uplevel 1 [list ::nominal_repair_timing {*}$args]} result options
    load_estimate_rules [dict get $::corner_scales slow]
    estimate_current_parasitics
    return -options $options $result
}

if {[info exists ::env(ESTIMATE_RULES_TCL)] && $::env(ESTIMATE_RULES_TCL) ne ""} {
    load_estimate_rules [dict get $corner_scales [lindex [dict keys $corner_scales] 0]]
    set ::corner_scales $corner_scales
    if {[dict size $corner_scales] == 2 && [info commands ::nominal_repair_timing] eq ""} {
        rename ::repair_timing ::nominal_repair_timing
        rename ::split_repair_timing ::repair_timing
    }
}
