# Fujara-SFN sign-off configuration
include = "signoff/fujara_sfn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fujara_sfn/1_synth.v"
odb = "build/fujara_sfn/6_final.odb"
gds = "build/fujara_sfn/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/fujara_sfn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fujara_sfn_shift.sdc"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["pps_in"]
reason = "1PPS from the site's timing receiver, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray-coded pointers of the T2-MI record FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config_cdc.request_toggle", "u_apb.u_config_cdc.ack_toggle", "u_apb.u_status_cdc.request_toggle", "u_apb.u_status_cdc.ack_toggle", "u_apb.u_parser_cdc.request_toggle", "u_apb.u_parser_cdc.ack_toggle"]
gated_by = ["u_apb.aligned"]
reason = "request and acknowledge toggles of the register and status bundles; the register bundle's pclk side is held in reset until u_apb.aligned, a pclk register set once after each reset by the first status copy"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_config_cdc.held_data", "u_apb.u_status_cdc.held_data", "u_apb.u_parser_cdc.held_data"]
reason = "bundle data held stable while its request toggle crosses, captured on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mi_rst_n", "presetn"]
reason = "asynchronous resets, taken by the first stage of a reset synchronizer in every domain they reach; each output that the logic uses falls and rises after an edge of its own clock, and only the three ready synchronizers, which gate their own interface's ready port alone, are also preset by the raw reset"

# The lane cluster's leaf is fed ahead of the mean so that fwd_clk reaches
# its pin within 420 ps; the lanes are timed against fwd_clk at the pin
[[timing.offset]]
name = ["u_lane_tx.lane_data*", "u_lane_tx.lane_frame*", "u_lane_tx.fwd_clk*"]
reason = "registers clocked apart for pin timing: the three lane launch flops and the fwd_clk divider share one leaf that the clock tree feeds ahead of the mean arrival, so that fwd_clk reaches its pin within 420 ps; the lanes are timed against fwd_clk at the pin"

# Memories: 3 mW at an access every cycle, scaled by the mean access rate of
# the workload run (0.0074, scripts/macro_activity.py); an estimate, since the
# macro's Liberty carries no power
[power]
macro_mw.fakeram7_2048x39 = 0.022

# Hand-off views: the committed copies against the ones that make views builds
[vars]
handoff = "build/fujara_sfn/handoff"

[[rebuilt]]
committed = "handoff/fujara_sfn.lef"
built = "$handoff/fujara_sfn.lef"

[[rebuilt]]
committed = "handoff/fujara_sfn_*.lib"
built = "$handoff/fujara_sfn_*.lib"

[[rebuilt]]
committed = "handoff/fujara_sfn_*.sdc"
built = "$handoff/fujara_sfn_*.sdc"
