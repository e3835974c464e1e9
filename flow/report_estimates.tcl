# The flow's own estimate of a stage's wires at one corner. A corner gets a session of its own,
# because the forecast takes one set of rules for every corner of a session and scales them to the
# slow one, which read the fast corner's clock trees up to 0.11 ns late.
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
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
