include = "signoff/mutare_dfe_150.limits.toml"
name = "mutare_dfe_150"
# design.json with eq_clk at 6.666 ns, made by make design-150
design = "build/grade150/design.json"

# the one layout of both grades, as the 137.5 MHz configuration names it
[files]
synth = "build/flow/synth/mutare_dfe.v"
def = "build/flow/final/mutare_dfe.def"
gds = "build/flow/final/mutare_dfe.gds"

# the release set of rules, as the decks allow over 10,000 cells
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the committed hand-off abstract and models, held to the layout just built
[[rebuilt]]
committed = "views/mutare_dfe.lef"
built = "build/flow/views/mutare_dfe.lef"

[[rebuilt]]
committed = "views/mutare_dfe_*.lib"
built = "build/flow/views/mutare_dfe_*.lib"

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
to = ["u_config_sync.eq_running"]
stages = 3
modes = ["func", "shift"]
reason = "the equalizer reset clears one hclk flop, eq_running, and no other hclk register; two hclk flops without reset (u_eq_state_sync), which go on sampling it while hresetn is asserted, pass both its assertion and its release on to eq_alive, in functional operation and in the capture cycles of the shift mode"
