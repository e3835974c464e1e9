# functional constraints for the layout flow, with the scan enable and test mode left free, so
# that the shift paths are timed at the functional clocks and get hold repair
source $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en and test_mode change only between tester cycles of 40 ns, so their paths get four
# eq_clk periods for setup and keep the hold check of the launching edge
set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
