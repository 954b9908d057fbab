# Settings shared by the main and the idle-power configurations
include = "signoff/rainy_avg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rainy_avg/synth.v"
odb = "build/rainy_avg/eco2.odb"
gds = "build/rainy_avg/eco2.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rainy_avg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rainy_avg_shift.sdc"]

# scan chains are stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "rx_b1_tuser[1]", "rx_b2_tuser[1]"]
reason = "APB ignores address bits 1:0, and only the reference stream's gate flag makes a bin"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request"]
stages = 3
reason = "command toggle into clk; one stage more than the APB reset's synchronizer so a reset is seen no later than the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "command acknowledge and the status four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.command_*"]
to = ["u_cfg_sync.staged_*"]
reason = "command kind and configuration copied in apb_pclk at an accepted command, in the edge that toggles the request, with no reset, so neither reset changes it; sampled only when the synchronized request shows a new command, and the next command is refused until this one is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.holding_*"]
to = ["u_status_sync.snapshot_*"]
reason = "status holding register with no reset, so neither reset changes it; loaded by a registered enable in the edge that raises the request and held until the next load, which needs the acknowledge to have fallen; captured only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_engine.stage"]
modes = ["func"]
reason = "engine reset, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_reset_sync_apb.stage"]
modes = ["func"]
reason = "APB reset, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_apb.stage[1]", "u_reset_sync_engine.stage[1]"]
modes = ["func"]
reason = "each domain's synchronized reset seen by the other domain through a plain two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["apb_presetn", "rst_n"]
modes = ["shift"]
reason = "test_mode replaces each reset synchronizer's output with its reset port, so in shift the reset ports reach the registers directly; the tester holds both resets static while it shifts and captures"
