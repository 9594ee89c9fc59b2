include = "signoff/channelizer.limits.toml"
design = "design.json"

[files]
synth = "build/synth/channelizer.v"
def = "build/flow/results/ihp-sg13g2/channelizer/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/channelizer/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB byte address; the registers are word aligned, so the two low bits are ignored"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_apb_reset.first_stage", "u_apb_bridge.u_apb_reset.second_stage"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the synchronized core reset also clears the two core-status synchronizers on pclk, so that even a short core reset is seen on the APB side; their release passes through their own two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.ack_core", "u_apb_bridge.seen_low"]
reason = "levels of the four-phase APB handshake, each into a two-flip-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_write"]
reason = "address, data and direction are held while the request is high and are read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata_core", "u_apb_bridge.error_core"]
reason = "read data and error are held while the acknowledge is high and are read on pclk only after the synchronized acknowledge"
