include = "signoff/channelizer_reve.limits.toml"
name = "channelizer-reve1"
design = "eco/design_2.5_2.2.json"

[files]
synth = "build/r25_reve/synth/channelizer.v"
def = "build/flow/results/ihp-sg13g2/channelizer/base_reve1_bridge/6_final.def"
gds = "build/flow/results/ihp-sg13g2/channelizer/base_reve1_bridge/6_final.gds"

# EXTRA BENCH

# The locked testbench, unchanged, with the project's checks bound in (tests/gate_checks).
# The gate checks hold each new clock gate to its load condition, taken from its module's
# own inputs, and each forward stage's delay line to its own shift model; they bind into
# the design's modules, so they act where the design keeps its hierarchy (coverage), not in
# the mutant runs, which read the design flat. The clock check binds into every clock-gate
# cell, which stays an instance there too: a gate's clock pin must follow clk. An error
# fails the run, although the ports may show nothing. This bench counts for coverage and
# mutants, not at a release run, where the locked testbench alone binds.
[[extra_bench]]
top = "channelizer_tb"
files = ["build/release_2.3/tb/channelizer_tb.sv", "tests/gate_checks/power_gate_checks.sv", "tests/gate_checks/power_gate_bind.sv", "tests/gate_checks/gate_clock_check.sv"]
plusargs = ["+test=core_reset", "+test=registers"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "8.00" }   # Rev E1, 125 MHz

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# DECKS

# The kit's extra rule decks are left out, as a release run of a block over 10,000 cells
# leaves them out too. On this die they run on one thread each: the latch-up deck alone
# took 93 minutes and the largest had not finished after two hours (run R7).
[decks]
extra_rules = false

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
reason = "APB reset pin, asserted asynchronously and released through the APB reset synchronizer; the bridge's transfer logic is cleared from two more pclk flip-flops after it, so that it sees the assertion at a pclk edge too"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the synchronized core reset also clears the two core-status synchronizers on pclk and the request, so that even a short core reset is seen on the APB side; the transfer logic reads the synchronizers through one more pclk flip-flop, and one more marks a core reset seen while a transfer is taken or active, so that such a transfer ends with pslverr however short the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.ack_core", "u_apb_bridge.seen_low"]
reason = "levels of the four-phase APB handshake, each into a two-flip-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_write"]
reason = "address, data and direction load at every pclk edge while the bridge is idle, on a condition of its own flip-flops, hold from the take until the handshake ends, and are read by the core only after the synchronized request, which rises one pclk edge after the take and only while the master presents the access phase"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata_core", "u_apb_bridge.error_core"]
reason = "read data and error load only with an access, have no reset, and are read on pclk only after the synchronized acknowledge"

# RELEASES 2.3 TO 2.5

# Rev E1 is release 2.2's Rev E layout with the fourth patch laid in by a functional ECO, and
# the fifth and sixth by a second one. Ports, pins, pin order, outline and the TopMetal1 grid
# stay as they are, and the clock tree keeps its cells, places and sinks but for the bridge's
# five new flip-flops on pclk. The included limits are Rev E's.
[frozen]
start = "build/flow/results/ihp-sg13g2/channelizer/base_reve_eco/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
except = ["u_apb_bridge.u_transfer_reset*", "u_apb_bridge.done*", "u_apb_bridge.taken*", "u_apb_bridge.reset_seen*", "clkbuf_leaf_eco_*"]
reason = "the bridge's new transfer reset synchronizer, its copy of pready, the flip-flop that marks a taken transfer and the one that marks a core reset seen during a transfer join the pclk tree, on new leaf buffers beside the existing ones where no leaf nearby has room under the fanout limit of 8"

[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_resized + cells_moved + cells_removed) * 100.0 / placed_cells"
max = 1

# SUPPLY FEED

# Generated by scripts/feed_points.py from the routed DEF: the crossings of the block's
# TopMetal1 straps with the chip's TopMetal2 straps, VDD every 150 um from 50 um above the
# core's south edge and VSS half a pitch above, as doc/integration.rst states.
[power]
workload = "test=workload +period_ns=8.00"   # the workload at the Rev E clock
sources.VDD = [["TopMetal1", 57.64, 64.90], ["TopMetal1", 133.24, 64.90], ["TopMetal1", 208.84, 64.90], ["TopMetal1", 284.44, 64.90], ["TopMetal1", 360.04, 64.90], ["TopMetal1", 435.64, 64.90], ["TopMetal1", 511.24, 64.90], ["TopMetal1", 586.84, 64.90], ["TopMetal1", 662.44, 64.90], ["TopMetal1", 738.04, 64.90], ["TopMetal1", 813.64, 64.90], ["TopMetal1", 889.24, 64.90], ["TopMetal1", 964.84, 64.90], ["TopMetal1", 1040.44, 64.90], ["TopMetal1", 1116.04, 64.90], ["TopMetal1", 1191.64, 64.90], ["TopMetal1", 1267.24, 64.90], ["TopMetal1", 1342.84, 64.90], ["TopMetal1", 1418.44, 64.90], ["TopMetal1", 1494.04, 64.90], ["TopMetal1", 1569.64, 64.90], ["TopMetal1", 1645.24, 64.90], ["TopMetal1", 1720.84, 64.90], ["TopMetal1", 1796.44, 64.90], ["TopMetal1", 1872.04, 64.90], ["TopMetal1", 1947.64, 64.90], ["TopMetal1", 57.64, 214.90], ["TopMetal1", 133.24, 214.90], ["TopMetal1", 208.84, 214.90], ["TopMetal1", 284.44, 214.90], ["TopMetal1", 360.04, 214.90], ["TopMetal1", 435.64, 214.90], ["TopMetal1", 511.24, 214.90], ["TopMetal1", 586.84, 214.90], ["TopMetal1", 662.44, 214.90], ["TopMetal1", 738.04, 214.90], ["TopMetal1", 813.64, 214.90], ["TopMetal1", 889.24, 214.90], ["TopMetal1", 964.84, 214.90], ["TopMetal1", 1040.44, 214.90], ["TopMetal1", 1116.04, 214.90], ["TopMetal1", 1191.64, 214.90], ["TopMetal1", 1267.24, 214.90], ["TopMetal1", 1342.84, 214.90], ["TopMetal1", 1418.44, 214.90], ["TopMetal1", 1494.04, 214.90], ["TopMetal1", 1569.64, 214.90], ["TopMetal1", 1645.24, 214.90], ["TopMetal1", 1720.84, 214.90], ["TopMetal1", 1796.44, 214.90], ["TopMetal1", 1872.04, 214.90], ["TopMetal1", 1947.64, 214.90], ["TopMetal1", 57.64, 364.90], ["TopMetal1", 133.24, 364.90], ["TopMetal1", 208.84, 364.90], ["TopMetal1", 284.44, 364.90], ["TopMetal1", 360.04, 364.90], ["TopMetal1", 435.64, 364.90], ["TopMetal1", 511.24, 364.90], ["TopMetal1", 586.84, 364.90], ["TopMetal1", 662.44, 364.90], ["TopMetal1", 738.04, 364.90], ["TopMetal1", 813.64, 364.90], ["TopMetal1", 889.24, 364.90], ["TopMetal1", 964.84, 364.90], ["TopMetal1", 1040.44, 364.90], ["TopMetal1", 1116.04, 364.90], ["TopMetal1", 1191.64, 364.90], ["TopMetal1", 1267.24, 364.90], ["TopMetal1", 1342.84, 364.90], ["TopMetal1", 1418.44, 364.90], ["TopMetal1", 1494.04, 364.90], ["TopMetal1", 1569.64, 364.90], ["TopMetal1", 1645.24, 364.90], ["TopMetal1", 1720.84, 364.90], ["TopMetal1", 1796.44, 364.90], ["TopMetal1", 1872.04, 364.90], ["TopMetal1", 1947.64, 364.90], ["TopMetal1", 57.64, 514.90], ["TopMetal1", 133.24, 514.90], ["TopMetal1", 208.84, 514.90], ["TopMetal1", 284.44, 514.90], ["TopMetal1", 360.04, 514.90], ["TopMetal1", 435.64, 514.90], ["TopMetal1", 511.24, 514.90], ["TopMetal1", 586.84, 514.90], ["TopMetal1", 662.44, 514.90], ["TopMetal1", 738.04, 514.90], ["TopMetal1", 813.64, 514.90], ["TopMetal1", 889.24, 514.90], ["TopMetal1", 964.84, 514.90], ["TopMetal1", 1040.44, 514.90], ["TopMetal1", 1116.04, 514.90], ["TopMetal1", 1191.64, 514.90], ["TopMetal1", 1267.24, 514.90], ["TopMetal1", 1342.84, 514.90], ["TopMetal1", 1418.44, 514.90], ["TopMetal1", 1494.04, 514.90], ["TopMetal1", 1569.64, 514.90], ["TopMetal1", 1645.24, 514.90], ["TopMetal1", 1720.84, 514.90], ["TopMetal1", 1796.44, 514.90], ["TopMetal1", 1872.04, 514.90], ["TopMetal1", 1947.64, 514.90], ["TopMetal1", 57.64, 664.90], ["TopMetal1", 133.24, 664.90], ["TopMetal1", 208.84, 664.90], ["TopMetal1", 284.44, 664.90], ["TopMetal1", 360.04, 664.90], ["TopMetal1", 435.64, 664.90], ["TopMetal1", 511.24, 664.90], ["TopMetal1", 586.84, 664.90], ["TopMetal1", 662.44, 664.90], ["TopMetal1", 738.04, 664.90], ["TopMetal1", 813.64, 664.90], ["TopMetal1", 889.24, 664.90], ["TopMetal1", 964.84, 664.90], ["TopMetal1", 1040.44, 664.90], ["TopMetal1", 1116.04, 664.90], ["TopMetal1", 1191.64, 664.90], ["TopMetal1", 1267.24, 664.90], ["TopMetal1", 1342.84, 664.90], ["TopMetal1", 1418.44, 664.90], ["TopMetal1", 1494.04, 664.90], ["TopMetal1", 1569.64, 664.90], ["TopMetal1", 1645.24, 664.90], ["TopMetal1", 1720.84, 664.90], ["TopMetal1", 1796.44, 664.90], ["TopMetal1", 1872.04, 664.90], ["TopMetal1", 1947.64, 664.90], ["TopMetal1", 57.64, 814.90], ["TopMetal1", 133.24, 814.90], ["TopMetal1", 208.84, 814.90], ["TopMetal1", 284.44, 814.90], ["TopMetal1", 360.04, 814.90], ["TopMetal1", 435.64, 814.90], ["TopMetal1", 511.24, 814.90], ["TopMetal1", 586.84, 814.90], ["TopMetal1", 662.44, 814.90], ["TopMetal1", 738.04, 814.90], ["TopMetal1", 813.64, 814.90], ["TopMetal1", 889.24, 814.90], ["TopMetal1", 964.84, 814.90], ["TopMetal1", 1040.44, 814.90], ["TopMetal1", 1116.04, 814.90], ["TopMetal1", 1191.64, 814.90], ["TopMetal1", 1267.24, 814.90], ["TopMetal1", 1342.84, 814.90], ["TopMetal1", 1418.44, 814.90], ["TopMetal1", 1494.04, 814.90], ["TopMetal1", 1569.64, 814.90], ["TopMetal1", 1645.24, 814.90], ["TopMetal1", 1720.84, 814.90], ["TopMetal1", 1796.44, 814.90], ["TopMetal1", 1872.04, 814.90], ["TopMetal1", 1947.64, 814.90], ["TopMetal1", 57.64, 964.90], ["TopMetal1", 133.24, 964.90], ["TopMetal1", 208.84, 964.90], ["TopMetal1", 284.44, 964.90], ["TopMetal1", 360.04, 964.90], ["TopMetal1", 435.64, 964.90], ["TopMetal1", 511.24, 964.90], ["TopMetal1", 586.84, 964.90], ["TopMetal1", 662.44, 964.90], ["TopMetal1", 738.04, 964.90], ["TopMetal1", 813.64, 964.90], ["TopMetal1", 889.24, 964.90], ["TopMetal1", 964.84, 964.90], ["TopMetal1", 1040.44, 964.90], ["TopMetal1", 1116.04, 964.90], ["TopMetal1", 1191.64, 964.90], ["TopMetal1", 1267.24, 964.90], ["TopMetal1", 1342.84, 964.90], ["TopMetal1", 1418.44, 964.90], ["TopMetal1", 1494.04, 964.90], ["TopMetal1", 1569.64, 964.90], ["TopMetal1", 1645.24, 964.90], ["TopMetal1", 1720.84, 964.90], ["TopMetal1", 1796.44, 964.90], ["TopMetal1", 1872.04, 964.90], ["TopMetal1", 1947.64, 964.90], ["TopMetal1", 57.64, 1114.90], ["TopMetal1", 133.24, 1114.90], ["TopMetal1", 208.84, 1114.90], ["TopMetal1", 284.44, 1114.90], ["TopMetal1", 360.04, 1114.90], ["TopMetal1", 435.64, 1114.90], ["TopMetal1", 511.24, 1114.90], ["TopMetal1", 586.84, 1114.90], ["TopMetal1", 662.44, 1114.90], ["TopMetal1", 738.04, 1114.90], ["TopMetal1", 813.64, 1114.90], ["TopMetal1", 889.24, 1114.90], ["TopMetal1", 964.84, 1114.90], ["TopMetal1", 1040.44, 1114.90], ["TopMetal1", 1116.04, 1114.90], ["TopMetal1", 1191.64, 1114.90], ["TopMetal1", 1267.24, 1114.90], ["TopMetal1", 1342.84, 1114.90], ["TopMetal1", 1418.44, 1114.90], ["TopMetal1", 1494.04, 1114.90], ["TopMetal1", 1569.64, 1114.90], ["TopMetal1", 1645.24, 1114.90], ["TopMetal1", 1720.84, 1114.90], ["TopMetal1", 1796.44, 1114.90], ["TopMetal1", 1872.04, 1114.90], ["TopMetal1", 1947.64, 1114.90], ["TopMetal1", 57.64, 1264.90], ["TopMetal1", 133.24, 1264.90], ["TopMetal1", 208.84, 1264.90], ["TopMetal1", 284.44, 1264.90], ["TopMetal1", 360.04, 1264.90], ["TopMetal1", 435.64, 1264.90], ["TopMetal1", 511.24, 1264.90], ["TopMetal1", 586.84, 1264.90], ["TopMetal1", 662.44, 1264.90], ["TopMetal1", 738.04, 1264.90], ["TopMetal1", 813.64, 1264.90], ["TopMetal1", 889.24, 1264.90], ["TopMetal1", 964.84, 1264.90], ["TopMetal1", 1040.44, 1264.90], ["TopMetal1", 1116.04, 1264.90], ["TopMetal1", 1191.64, 1264.90], ["TopMetal1", 1267.24, 1264.90], ["TopMetal1", 1342.84, 1264.90], ["TopMetal1", 1418.44, 1264.90], ["TopMetal1", 1494.04, 1264.90], ["TopMetal1", 1569.64, 1264.90], ["TopMetal1", 1645.24, 1264.90], ["TopMetal1", 1720.84, 1264.90], ["TopMetal1", 1796.44, 1264.90], ["TopMetal1", 1872.04, 1264.90], ["TopMetal1", 1947.64, 1264.90]]
sources.VSS = [["TopMetal1", 19.84, 139.49], ["TopMetal1", 95.44, 139.49], ["TopMetal1", 171.04, 139.49], ["TopMetal1", 246.64, 139.49], ["TopMetal1", 322.24, 139.49], ["TopMetal1", 397.84, 139.49], ["TopMetal1", 473.44, 139.49], ["TopMetal1", 549.04, 139.49], ["TopMetal1", 624.64, 139.49], ["TopMetal1", 700.24, 139.49], ["TopMetal1", 775.84, 139.49], ["TopMetal1", 851.44, 139.49], ["TopMetal1", 927.04, 139.49], ["TopMetal1", 1002.64, 139.49], ["TopMetal1", 1078.24, 139.49], ["TopMetal1", 1153.84, 139.49], ["TopMetal1", 1229.44, 139.49], ["TopMetal1", 1305.04, 139.49], ["TopMetal1", 1380.64, 139.49], ["TopMetal1", 1456.24, 139.49], ["TopMetal1", 1531.84, 139.49], ["TopMetal1", 1607.44, 139.49], ["TopMetal1", 1683.04, 139.49], ["TopMetal1", 1758.64, 139.49], ["TopMetal1", 1834.24, 139.49], ["TopMetal1", 1909.84, 139.49], ["TopMetal1", 1985.44, 139.49], ["TopMetal1", 19.84, 289.49], ["TopMetal1", 95.44, 289.49], ["TopMetal1", 171.04, 289.49], ["TopMetal1", 246.64, 289.49], ["TopMetal1", 322.24, 289.49], ["TopMetal1", 397.84, 289.49], ["TopMetal1", 473.44, 289.49], ["TopMetal1", 549.04, 289.49], ["TopMetal1", 624.64, 289.49], ["TopMetal1", 700.24, 289.49], ["TopMetal1", 775.84, 289.49], ["TopMetal1", 851.44, 289.49], ["TopMetal1", 927.04, 289.49], ["TopMetal1", 1002.64, 289.49], ["TopMetal1", 1078.24, 289.49], ["TopMetal1", 1153.84, 289.49], ["TopMetal1", 1229.44, 289.49], ["TopMetal1", 1305.04, 289.49], ["TopMetal1", 1380.64, 289.49], ["TopMetal1", 1456.24, 289.49], ["TopMetal1", 1531.84, 289.49], ["TopMetal1", 1607.44, 289.49], ["TopMetal1", 1683.04, 289.49], ["TopMetal1", 1758.64, 289.49], ["TopMetal1", 1834.24, 289.49], ["TopMetal1", 1909.84, 289.49], ["TopMetal1", 1985.44, 289.49], ["TopMetal1", 19.84, 439.49], ["TopMetal1", 95.44, 439.49], ["TopMetal1", 171.04, 439.49], ["TopMetal1", 246.64, 439.49], ["TopMetal1", 322.24, 439.49], ["TopMetal1", 397.84, 439.49], ["TopMetal1", 473.44, 439.49], ["TopMetal1", 549.04, 439.49], ["TopMetal1", 624.64, 439.49], ["TopMetal1", 700.24, 439.49], ["TopMetal1", 775.84, 439.49], ["TopMetal1", 851.44, 439.49], ["TopMetal1", 927.04, 439.49], ["TopMetal1", 1002.64, 439.49], ["TopMetal1", 1078.24, 439.49], ["TopMetal1", 1153.84, 439.49], ["TopMetal1", 1229.44, 439.49], ["TopMetal1", 1305.04, 439.49], ["TopMetal1", 1380.64, 439.49], ["TopMetal1", 1456.24, 439.49], ["TopMetal1", 1531.84, 439.49], ["TopMetal1", 1607.44, 439.49], ["TopMetal1", 1683.04, 439.49], ["TopMetal1", 1758.64, 439.49], ["TopMetal1", 1834.24, 439.49], ["TopMetal1", 1909.84, 439.49], ["TopMetal1", 1985.44, 439.49], ["TopMetal1", 19.84, 589.49], ["TopMetal1", 95.44, 589.49], ["TopMetal1", 171.04, 589.49], ["TopMetal1", 246.64, 589.49], ["TopMetal1", 322.24, 589.49], ["TopMetal1", 397.84, 589.49], ["TopMetal1", 473.44, 589.49], ["TopMetal1", 549.04, 589.49], ["TopMetal1", 624.64, 589.49], ["TopMetal1", 700.24, 589.49], ["TopMetal1", 775.84, 589.49], ["TopMetal1", 851.44, 589.49], ["TopMetal1", 927.04, 589.49], ["TopMetal1", 1002.64, 589.49], ["TopMetal1", 1078.24, 589.49], ["TopMetal1", 1153.84, 589.49], ["TopMetal1", 1229.44, 589.49], ["TopMetal1", 1305.04, 589.49], ["TopMetal1", 1380.64, 589.49], ["TopMetal1", 1456.24, 589.49], ["TopMetal1", 1531.84, 589.49], ["TopMetal1", 1607.44, 589.49], ["TopMetal1", 1683.04, 589.49], ["TopMetal1", 1758.64, 589.49], ["TopMetal1", 1834.24, 589.49], ["TopMetal1", 1909.84, 589.49], ["TopMetal1", 1985.44, 589.49], ["TopMetal1", 19.84, 739.49], ["TopMetal1", 95.44, 739.49], ["TopMetal1", 171.04, 739.49], ["TopMetal1", 246.64, 739.49], ["TopMetal1", 322.24, 739.49], ["TopMetal1", 397.84, 739.49], ["TopMetal1", 473.44, 739.49], ["TopMetal1", 549.04, 739.49], ["TopMetal1", 624.64, 739.49], ["TopMetal1", 700.24, 739.49], ["TopMetal1", 775.84, 739.49], ["TopMetal1", 851.44, 739.49], ["TopMetal1", 927.04, 739.49], ["TopMetal1", 1002.64, 739.49], ["TopMetal1", 1078.24, 739.49], ["TopMetal1", 1153.84, 739.49], ["TopMetal1", 1229.44, 739.49], ["TopMetal1", 1305.04, 739.49], ["TopMetal1", 1380.64, 739.49], ["TopMetal1", 1456.24, 739.49], ["TopMetal1", 1531.84, 739.49], ["TopMetal1", 1607.44, 739.49], ["TopMetal1", 1683.04, 739.49], ["TopMetal1", 1758.64, 739.49], ["TopMetal1", 1834.24, 739.49], ["TopMetal1", 1909.84, 739.49], ["TopMetal1", 1985.44, 739.49], ["TopMetal1", 19.84, 889.49], ["TopMetal1", 95.44, 889.49], ["TopMetal1", 171.04, 889.49], ["TopMetal1", 246.64, 889.49], ["TopMetal1", 322.24, 889.49], ["TopMetal1", 397.84, 889.49], ["TopMetal1", 473.44, 889.49], ["TopMetal1", 549.04, 889.49], ["TopMetal1", 624.64, 889.49], ["TopMetal1", 700.24, 889.49], ["TopMetal1", 775.84, 889.49], ["TopMetal1", 851.44, 889.49], ["TopMetal1", 927.04, 889.49], ["TopMetal1", 1002.64, 889.49], ["TopMetal1", 1078.24, 889.49], ["TopMetal1", 1153.84, 889.49], ["TopMetal1", 1229.44, 889.49], ["TopMetal1", 1305.04, 889.49], ["TopMetal1", 1380.64, 889.49], ["TopMetal1", 1456.24, 889.49], ["TopMetal1", 1531.84, 889.49], ["TopMetal1", 1607.44, 889.49], ["TopMetal1", 1683.04, 889.49], ["TopMetal1", 1758.64, 889.49], ["TopMetal1", 1834.24, 889.49], ["TopMetal1", 1909.84, 889.49], ["TopMetal1", 1985.44, 889.49], ["TopMetal1", 19.84, 1039.49], ["TopMetal1", 95.44, 1039.49], ["TopMetal1", 171.04, 1039.49], ["TopMetal1", 246.64, 1039.49], ["TopMetal1", 322.24, 1039.49], ["TopMetal1", 397.84, 1039.49], ["TopMetal1", 473.44, 1039.49], ["TopMetal1", 549.04, 1039.49], ["TopMetal1", 624.64, 1039.49], ["TopMetal1", 700.24, 1039.49], ["TopMetal1", 775.84, 1039.49], ["TopMetal1", 851.44, 1039.49], ["TopMetal1", 927.04, 1039.49], ["TopMetal1", 1002.64, 1039.49], ["TopMetal1", 1078.24, 1039.49], ["TopMetal1", 1153.84, 1039.49], ["TopMetal1", 1229.44, 1039.49], ["TopMetal1", 1305.04, 1039.49], ["TopMetal1", 1380.64, 1039.49], ["TopMetal1", 1456.24, 1039.49], ["TopMetal1", 1531.84, 1039.49], ["TopMetal1", 1607.44, 1039.49], ["TopMetal1", 1683.04, 1039.49], ["TopMetal1", 1758.64, 1039.49], ["TopMetal1", 1834.24, 1039.49], ["TopMetal1", 1909.84, 1039.49], ["TopMetal1", 1985.44, 1039.49], ["TopMetal1", 19.84, 1189.49], ["TopMetal1", 95.44, 1189.49], ["TopMetal1", 171.04, 1189.49], ["TopMetal1", 246.64, 1189.49], ["TopMetal1", 322.24, 1189.49], ["TopMetal1", 397.84, 1189.49], ["TopMetal1", 473.44, 1189.49], ["TopMetal1", 549.04, 1189.49], ["TopMetal1", 624.64, 1189.49], ["TopMetal1", 700.24, 1189.49], ["TopMetal1", 775.84, 1189.49], ["TopMetal1", 851.44, 1189.49], ["TopMetal1", 927.04, 1189.49], ["TopMetal1", 1002.64, 1189.49], ["TopMetal1", 1078.24, 1189.49], ["TopMetal1", 1153.84, 1189.49], ["TopMetal1", 1229.44, 1189.49], ["TopMetal1", 1305.04, 1189.49], ["TopMetal1", 1380.64, 1189.49], ["TopMetal1", 1456.24, 1189.49], ["TopMetal1", 1531.84, 1189.49], ["TopMetal1", 1607.44, 1189.49], ["TopMetal1", 1683.04, 1189.49], ["TopMetal1", 1758.64, 1189.49], ["TopMetal1", 1834.24, 1189.49], ["TopMetal1", 1909.84, 1189.49], ["TopMetal1", 1985.44, 1189.49]]
