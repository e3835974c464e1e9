# Wiring of the loss-of-lock flags on the spare cells of release 1.2. Each line moves one pin of the
# routed database onto a net: INSTANCE PIN NET. A net that does not exist is made, and =INSTANCE/PIN
# names the net that pin is on before the change. Channel c uses cluster c of columns 0 and 1.
# Column 0 holds the previous-lock flops with their inverters, the set, the clear and the read
# multiplexers; column 1 the LOSS flops and their next value. Channel 1 gives its set gate to
# column 1 and its combining gate to column 2, since the read select takes a NOR of column 0.

# shared: write to STATUS in the data phase, equalizer domain out of reset, accepted STATUS read
spare_0_1_buf A net29646
spare_0_1_buf X eco1_write_status
spare_1_1_buf A net36876
spare_1_1_buf X eco1_eq_alive
spare_0_1_nor A net18698
spare_0_1_nor B _004011_
spare_0_1_nor Y eco1_status_read

# hclk leaves off the branch that feeds the status copy's gate, and hresetn
spare_0_2_buf A clknet_6_1__f_hclk_pin
spare_0_2_buf X eco1_hclk_0
spare_1_2_buf A clknet_6_1__f_hclk_pin
spare_1_2_buf X eco1_hclk_1
spare_0_3_buf A hresetn_tree33725
spare_0_3_buf X eco1_hresetn_0
spare_1_3_buf A eco1_hresetn_0
spare_1_3_buf X eco1_hresetn_1

# channel 0
spare_0_0_flop D u_config_sync.status_lock_h[0]
spare_0_0_flop CLK eco1_hclk_0
spare_0_0_flop RESET_B eco1_hresetn_0
spare_0_0_flop Q u_ahb_regs.lock_previous[0]
spare_0_0_inv0 A u_ahb_regs.lock_previous[0]
spare_0_0_inv0 Y eco1_lock_previous_n[0]
spare_0_0_nor A eco1_lock_previous_n[0]
spare_0_0_nor B u_config_sync.status_lock_h[0]
spare_0_0_nor Y eco1_loss_set[0]
spare_0_0_nand A eco1_write_status
spare_0_0_nand B net12131
spare_0_0_nand Y eco1_loss_clear_n[0]
spare_1_0_flop D eco1_loss_next[0]
spare_1_0_flop CLK eco1_hclk_1
spare_1_0_flop RESET_B eco1_hresetn_1
spare_1_0_flop Q u_ahb_regs.loss[0]
spare_1_0_nand A u_ahb_regs.loss[0]
spare_1_0_nand B eco1_loss_clear_n[0]
spare_1_0_nand Y eco1_loss_kept_n[0]
spare_1_0_inv0 A eco1_loss_kept_n[0]
spare_1_0_inv0 Y eco1_loss_kept[0]
spare_1_0_nor A eco1_loss_set[0]
spare_1_0_nor B eco1_loss_kept[0]
spare_1_0_nor Y eco1_loss_idle[0]
spare_1_0_mux S eco1_loss_idle[0]
spare_1_0_mux A0 eco1_eq_alive
spare_1_0_mux X eco1_loss_next[0]
spare_0_0_mux S eco1_status_read
spare_0_0_mux A0 =u_ahb_regs.hrdata[12]$_DFF_PN0_/D
spare_0_0_mux A1 eco1_loss_next[0]
spare_0_0_mux X eco1_hrdata_next[12]
u_ahb_regs.hrdata[12]$_DFF_PN0_ D eco1_hrdata_next[12]

# channel 1
spare_0_1_flop D u_config_sync.status_lock_h[1]
spare_0_1_flop CLK eco1_hclk_0
spare_0_1_flop RESET_B eco1_hresetn_0
spare_0_1_flop Q u_ahb_regs.lock_previous[1]
spare_0_1_inv0 A u_ahb_regs.lock_previous[1]
spare_0_1_inv0 Y eco1_lock_previous_n[1]
spare_1_1_nor A eco1_lock_previous_n[1]
spare_1_1_nor B u_config_sync.status_lock_h[1]
spare_1_1_nor Y eco1_loss_set[1]
spare_0_1_nand A eco1_write_status
spare_0_1_nand B net12132
spare_0_1_nand Y eco1_loss_clear_n[1]
spare_1_1_flop D eco1_loss_next[1]
spare_1_1_flop CLK eco1_hclk_1
spare_1_1_flop RESET_B eco1_hresetn_1
spare_1_1_flop Q u_ahb_regs.loss[1]
spare_1_1_nand A u_ahb_regs.loss[1]
spare_1_1_nand B eco1_loss_clear_n[1]
spare_1_1_nand Y eco1_loss_kept_n[1]
spare_1_1_inv0 A eco1_loss_kept_n[1]
spare_1_1_inv0 Y eco1_loss_kept[1]
spare_2_1_nor A eco1_loss_set[1]
spare_2_1_nor B eco1_loss_kept[1]
spare_2_1_nor Y eco1_loss_idle[1]
spare_1_1_mux S eco1_loss_idle[1]
spare_1_1_mux A0 eco1_eq_alive
spare_1_1_mux X eco1_loss_next[1]
spare_0_1_mux S eco1_status_read
spare_0_1_mux A0 =u_ahb_regs.hrdata[13]$_DFF_PN0_/D
spare_0_1_mux A1 eco1_loss_next[1]
spare_0_1_mux X eco1_hrdata_next[13]
u_ahb_regs.hrdata[13]$_DFF_PN0_ D eco1_hrdata_next[13]

# channel 2
spare_0_2_flop D u_config_sync.status_lock_h[2]
spare_0_2_flop CLK eco1_hclk_0
spare_0_2_flop RESET_B eco1_hresetn_0
spare_0_2_flop Q u_ahb_regs.lock_previous[2]
spare_0_2_inv0 A u_ahb_regs.lock_previous[2]
spare_0_2_inv0 Y eco1_lock_previous_n[2]
spare_0_2_nor A eco1_lock_previous_n[2]
spare_0_2_nor B u_config_sync.status_lock_h[2]
spare_0_2_nor Y eco1_loss_set[2]
spare_0_2_nand A eco1_write_status
spare_0_2_nand B net12133
spare_0_2_nand Y eco1_loss_clear_n[2]
spare_1_2_flop D eco1_loss_next[2]
spare_1_2_flop CLK eco1_hclk_1
spare_1_2_flop RESET_B eco1_hresetn_1
spare_1_2_flop Q u_ahb_regs.loss[2]
spare_1_2_nand A u_ahb_regs.loss[2]
spare_1_2_nand B eco1_loss_clear_n[2]
spare_1_2_nand Y eco1_loss_kept_n[2]
spare_1_2_inv0 A eco1_loss_kept_n[2]
spare_1_2_inv0 Y eco1_loss_kept[2]
spare_1_2_nor A eco1_loss_set[2]
spare_1_2_nor B eco1_loss_kept[2]
spare_1_2_nor Y eco1_loss_idle[2]
spare_1_2_mux S eco1_loss_idle[2]
spare_1_2_mux A0 eco1_eq_alive
spare_1_2_mux X eco1_loss_next[2]
spare_0_2_mux S eco1_status_read
spare_0_2_mux A0 =u_ahb_regs.hrdata[14]$_DFF_PN0_/D
spare_0_2_mux A1 eco1_loss_next[2]
spare_0_2_mux X eco1_hrdata_next[14]
u_ahb_regs.hrdata[14]$_DFF_PN0_ D eco1_hrdata_next[14]

# channel 3
spare_0_3_flop D u_config_sync.status_lock_h[3]
spare_0_3_flop CLK eco1_hclk_0
spare_0_3_flop RESET_B eco1_hresetn_0
spare_0_3_flop Q u_ahb_regs.lock_previous[3]
spare_0_3_inv0 A u_ahb_regs.lock_previous[3]
spare_0_3_inv0 Y eco1_lock_previous_n[3]
spare_0_3_nor A eco1_lock_previous_n[3]
spare_0_3_nor B u_config_sync.status_lock_h[3]
spare_0_3_nor Y eco1_loss_set[3]
spare_0_3_nand A eco1_write_status
spare_0_3_nand B net12134
spare_0_3_nand Y eco1_loss_clear_n[3]
spare_1_3_flop D eco1_loss_next[3]
spare_1_3_flop CLK eco1_hclk_1
spare_1_3_flop RESET_B eco1_hresetn_1
spare_1_3_flop Q u_ahb_regs.loss[3]
spare_1_3_nand A u_ahb_regs.loss[3]
spare_1_3_nand B eco1_loss_clear_n[3]
spare_1_3_nand Y eco1_loss_kept_n[3]
spare_1_3_inv0 A eco1_loss_kept_n[3]
spare_1_3_inv0 Y eco1_loss_kept[3]
spare_1_3_nor A eco1_loss_set[3]
spare_1_3_nor B eco1_loss_kept[3]
spare_1_3_nor Y eco1_loss_idle[3]
spare_1_3_mux S eco1_loss_idle[3]
spare_1_3_mux A0 eco1_eq_alive
spare_1_3_mux X eco1_loss_next[3]
spare_0_3_mux S eco1_status_read
spare_0_3_mux A0 =u_ahb_regs.hrdata[15]$_DFF_PN0_/D
spare_0_3_mux A1 eco1_loss_next[3]
spare_0_3_mux X eco1_hrdata_next[15]
u_ahb_regs.hrdata[15]$_DFF_PN0_ D eco1_hrdata_next[15]
