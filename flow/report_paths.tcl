foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -digits 3 > $::env(REPORT)
