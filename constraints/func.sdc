# eq_clk, at 137.5 MHz unless a speed grade's file has set the period before sourcing this one
if {![info exists eq_clk_period]} {
    set eq_clk_period 7.27
}
create_clock -name eq_clk -period $eq_clk_period [get_ports eq_clk]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]

# both clocks
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the clocks are asynchronous and every crossing passes a synchronizer or a qualified
# handshake, so it is bounded to one eq_clk period and has no hold check
set_max_delay $eq_clk_period -ignore_clock_latency -from [get_clocks eq_clk] -to [get_clocks hclk]
set_max_delay $eq_clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks eq_clk]
set_false_path -hold -from [get_clocks eq_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks eq_clk]

# scan shift off, and clock gates under their enables; test mode is static for a whole test
# session (interface, Scan and test), so it is never timed as a transition
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {eq_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set eq_side [at_mean_arrival eq_clk]
set ahb_side [at_mean_arrival hclk]

# samples
set_input_delay {*}$eq_side -max 2.9 [get_ports {smp_valid smp_chan[*] smp_i[*] smp_q[*]}]
set_input_delay {*}$eq_side -min 0.0 [get_ports {smp_valid smp_chan[*] smp_i[*] smp_q[*]}]

# decisions
set_input_delay {*}$eq_side -max 3.3 [get_ports dec_ready]
set_input_delay {*}$eq_side -min 0.0 [get_ports dec_ready]
set_output_delay {*}$eq_side -max 3.3 [get_ports {dec_valid dec_chan[*] dec_i[*] dec_q[*] dec_lock}]
set_output_delay {*}$eq_side -min 0.0 [get_ports {dec_valid dec_chan[*] dec_i[*] dec_q[*] dec_lock}]

# memory test
set memory_test_inputs [get_ports {bist_en bist_sel[*] bist_a_addr[*] bist_a_din[*] bist_a_bm[*] bist_a_men bist_a_wen bist_a_ren
                                   bist_b_addr[*] bist_b_din[*] bist_b_bm[*] bist_b_men bist_b_wen bist_b_ren}]
set_input_delay {*}$eq_side -max 2.9 $memory_test_inputs
set_input_delay {*}$eq_side -min 0.0 $memory_test_inputs
set_output_delay {*}$eq_side -max 3.3 [get_ports {bist_a_dout[*] bist_b_dout[*]}]
set_output_delay {*}$eq_side -min 0.0 [get_ports {bist_a_dout[*] bist_b_dout[*]}]

# ahb-lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_side -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_side -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_side -max 10.0 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$ahb_side -min 0.0 [get_ports {hreadyout hresp hrdata[*]}]

# resets, released synchronously by the chip; eq_rst_n also clears u_config_sync.eq_running on hclk,
# whose recovery is a crossing under the bound and hold exception above
set_input_delay {*}$eq_side -max 2.9 [get_ports eq_rst_n]
set_input_delay {*}$eq_side -min 0.0 [get_ports eq_rst_n]
set_input_delay {*}$ahb_side -max 10.0 [get_ports hresetn]
set_input_delay {*}$ahb_side -min 0.0 [get_ports hresetn]

# scan and test
set_input_delay {*}$eq_side -max 2.9 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$eq_side -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$eq_side -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$eq_side -min 0.0 [get_ports {scan_out[*]}]
