include = "signoff/ucluelet_llc.limits.toml"
design = "design.json"

# Modes, main one first
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_detail.odb"

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in at the floorplan and stitched after global placement"

# Resets, synchronised in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchroniser"

# Test modes bypass the reset synchronisers and shift through the scan muxes
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers and the tester holds both resets released while it shifts"

# Register block handshakes between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["registers.u_cfg_sender.request", "registers.u_cfg_receiver.acknowledge", "registers.u_cfg_receiver.core_up", "registers.u_status_sender.request", "registers.u_status_receiver.acknowledge"]
reason = "four-phase request and acknowledge levels of the configuration and status handshakes, and the core's initialised level"

[[crossing]]
scheme = "qualified"
from = ["registers.u_cfg_sender.holding_payload", "registers.u_cfg_sender.holding_events", "registers.u_status_sender.holding"]
reason = "held stable from the request until the acknowledge, and captured only on the synchronised request"

# Outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "rsp_nocache"]
reason = "the AHB-Lite slave has zero wait states and always answers OKAY, and rsp_nocache is reserved for the first ECO"

[power]
mode = "func"
