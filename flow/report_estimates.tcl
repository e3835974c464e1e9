# The flow's own estimate of a stage's wires at one corner. A corner gets a session of its own,
# because the forecast takes one set of rules for every corner of a session and scales them to the
# slow one, which read the fast corner's clock trees up to 0.11 ns late.
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_DB)

# Before the tree a propagated clock would be the delay of the unbuffered root nets, so a placed
# stage is read with ideal clocks and port budgets from the clock edge, as its repair saw it.
set tree_built [expr {$::env(ESTIMATE_CLOCKS) ne "ideal"}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -$::env(ESTIMATE)

foreach side {max min} {
    # sorted, so that the first slack is the worst of all path groups, not that of the first group
    with_output_to_variable report {report_checks -path_delay $side -sort_by_slack -digits 4}
    if {![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
        error "no $side path at the $corner corner"
    }
    puts "estimate $::env(ESTIMATE) $corner $side: $slack ns"
    puts $report
}

# every end's worst slack, for comparison with sign-off's lists
if {[info exists ::env(ENDS)]} {
    set ends [open $::env(ENDS) w]
    foreach side {max min} {
        foreach path [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            set slack [format %.4f [expr {[$path slack] * 1e9}]]
            puts $ends [join [list $side $slack [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]] \t]
        }
    }
    close $ends
}

# the whole path of each start and end listed, a line each
proc estimate_pin {name} {
    set exact [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set found [get_ports -quiet $exact]
    if {[llength $found] == 0} {
        set found [get_pins -quiet $exact]
    }
    if {[llength $found] != 1} {
        error "no single pin or port $name"
    }
    return $found
}
if {[info exists ::env(PATH_PAIRS)] && $::env(PATH_PAIRS) ne ""} {
    set pairs [open $::env(PATH_PAIRS)]
    set paths [open $::env(PATH_REPORT) w]
    while {[gets $pairs line] >= 0} {
        lassign [split $line \t] start end
        with_output_to_variable report {
            report_checks -path_delay max -from [estimate_pin $start] -to [estimate_pin $end] -fields {fanout cap slew} -digits 3
        }
        puts $paths $report
    }
    close $paths
    close $pairs
}
