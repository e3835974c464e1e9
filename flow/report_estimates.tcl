# the flow's own estimate of a stage's wires at both corners, under the functional constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -$::env(ESTIMATE)

foreach corner {slow fast} {
    foreach side {max min} {
        # sorted, so that the first slack is the worst of all path groups, not that of the first group
        with_output_to_variable report {report_checks -path_delay $side -corner $corner -sort_by_slack -digits 4}
        if {![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
            error "no $side path at the $corner corner"
        }
        puts "estimate $::env(ESTIMATE) $corner $side: $slack ns"
        puts $report
    }
}
