include = "signoff/mutare_dfe_eco1.limits.toml"
name = "mutare_dfe_eco1"
# the patched copy of the RTL, made by make eco1-rtl
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/mutare_dfe.v"
def = "build/eco1/final/mutare_dfe.def"
gds = "build/eco1/final/mutare_dfe.gds"

# a metal-only change: the routed layout of release 1.2 from the same build is the start
[frozen]
start = "build/flow/final/mutare_dfe.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 wires spare cells of release 1.2 on Metal1 to Metal5 and Via1 to Via4 alone"

# the release set of rules, as the decks allow over 10,000 cells
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the committed hand-off abstract and models of the changed layout, held to the layout just built
[[rebuilt]]
committed = "eco/views/mutare_dfe.lef"
built = "build/eco1/views/mutare_dfe.lef"

[[rebuilt]]
committed = "eco/views/mutare_dfe_*.lib"
built = "build/eco1/views/mutare_dfe_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and six chains from scan_in to scan_out are stitched by place after the first global placement, the hclk flops leading chain 0 through a lockup latch"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the registers are whole words, so the byte address bits are ignored, and NONSEQ and SEQ transfers are taken alike"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of scan chain 0, open while hclk is low, between its last hclk flop and its first eq_clk flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_req", "u_config_sync.cfg_ack", "u_config_sync.need_cfg", "u_config_sync.status_req", "u_config_sync.status_ack", "u_config_sync.h_running"]
reason = "request and acknowledge levels of the configuration and status handshakes, and the AHB domain's running state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.sent_cfg", "u_config_sync.sent_clear"]
to = ["u_config_sync.pending_cfg", "u_config_sync.overflow_clear"]
reason = "the configuration is held on the hclk side from the request until its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot"]
to = ["u_config_sync.status_mse_h", "u_config_sync.status_lock_h", "u_config_sync.status_dd_h", "u_config_sync.status_overflow_h"]
reason = "the status snapshot is held on the eq_clk side from the request until its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["eq_rst_n"]
to = ["u_config_sync.u_eq_state_sync.stage1", "u_config_sync.u_eq_state_sync.stage2", "u_config_sync.eq_alive"]
stages = 3
modes = ["func", "shift"]
reason = "the equalizer reset clears the hclk copy of its domain's reset state, which is released through three flops, in functional operation and in the capture cycles of the shift mode"

# targets of the change against release 1.2
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# within 0.05 ns of release 1.2's +0.434 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.384

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# 0.2 mW above release 1.2's 48.13 mW
[[goal]]
figure = "power_mw"
max = 48.33
