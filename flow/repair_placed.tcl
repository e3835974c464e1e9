# setup repair on the legal placement, so that the clock tree starts from it
set_dont_use $::env(DONT_USE_CELLS)

# the stage has read the platform's nominal wire values again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
