# functional constraints for the layout flow, with the scan enable and test mode left free, so
# that the shift paths are timed at the functional clocks and get hold repair
source $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
