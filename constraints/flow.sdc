# functional constraints for the layout flow, with the scan enable and test mode left free, so
# that the shift paths and both ports' own paths are timed at the functional clocks and get
# hold repair
source $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold at the SRAM pins read up to 0.16 ns worse after extraction than on global routes, so
# the flow holds them with 0.1 ns more uncertainty than the registers.
set_clock_uncertainty -hold 0.15 [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *] -filter "direction == input && name =~ *CLK"]

# Shift mode times the two clocks together, and with the functional inputs of the scan flops
# still timed there, every crossing needs hold as a synchronous path. The flow repairs it so.
unset_path_exceptions -hold -from [get_clocks eq_clk] -to [get_clocks hclk]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks eq_clk]
