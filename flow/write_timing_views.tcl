# one corner a session, since with several loaded every model takes the slow clock-to-output
if {[llength $::env(VIEW_LIBERTY)] == 0} {
    error "no Liberty given for corner $::env(VIEW_CORNER)"
}
foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# parasitics of the routed block
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# functional constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_MODEL)
