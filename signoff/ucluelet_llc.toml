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
odb = "build/back/11_final.odb"
gds = "build/back/ucluelet_llc.gds"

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

# Register block handshakes between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["registers.config_request", "registers.config_acknowledge", "registers.status_request", "registers.status_acknowledge", "registers.core_up"]
reason = "four-phase request and acknowledge levels of the configuration and status handshakes, and the core's initialised level, each through llc_sync2"

[[crossing]]
scheme = "qualified"
from = ["registers.config_holding", "registers.events_holding", "registers.status_holding"]
reason = "held stable from the request until the acknowledge, and captured only on the synchronised request"

# Outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "rsp_nocache"]
reason = "the AHB-Lite slave has zero wait states and always answers OKAY, and rsp_nocache is reserved for the first ECO"

[[allow]]
what = "constant_output"
names = ["mem_rd_addr[0]", "mem_rd_addr[1]", "mem_rd_addr[2]", "mem_rd_addr[3]", "mem_rd_addr[4]", "snp_addr[0]", "snp_addr[1]", "snp_addr[2]", "snp_addr[3]", "snp_addr[4]", "mem_wb_addr[0]", "mem_wb_addr[1]", "mem_wb_addr[2]", "mem_wb_addr[3]"]
reason = "line addresses have bits 4 to 0 at zero, and a memory writeback address keeps only the beat in bit 4"

# Inputs that the interface defines but the slice needs no bit of
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access acts on a whole 32-bit word, and a NONSEQ and a SEQ transfer are served alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register stores a bit above 26"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "wbk_addr[0]", "wbk_addr[1]", "wbk_addr[2]", "wbk_addr[3]", "wbk_addr[4]"]
reason = "requests work on whole beats with byte strobes, and writeback beats arrive in order, beat 0 first"

[power]
mode = "func"
