# Quail-LSC claim order change: sign-off configuration

include = "signoff/quail_lsc.limits.toml"
design = "eco/claim_order/design.json"

# Kit macros
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Clock crossing handshakes
[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.cross_req"]
to = ["core_bridge.req_synchronizer.stage"]
reason = "four-phase request from the fabric side, taken by the core bridge through a two-flop synchronizer (specification, Clock crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.ack_synchronizer.d"]
to = ["ahb_slave.ack_synchronizer.stage"]
reason = "the core bridge's acknowledge, taken by the AHB slave through a two-flop synchronizer (specification, Clock crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.core_ready"]
to = ["ahb_slave.ready_synchronizer.stage"]
reason = "CORE_STATUS.ready reaches the fabric side through its two-flop synchronizer (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.fault_req"]
to = ["ahb_slave.fault_synchronizer.stage"]
reason = "fault report request, fed to the fault record through its own crossing with a two-flop synchronizer (specification, Clock crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.fault_ack"]
to = ["csr.fault_ack_synchronizer.stage"]
reason = "the fault record's acknowledge, which releases the core side's fault report, through a two-flop synchronizer (specification, Clock crossing and Resets)"

# Data held across the handshakes
[[crossing]]
scheme = "qualified"
from = ["ahb_slave.cross_addr", "ahb_slave.cross_wdata", "ahb_slave.cross_write", "ahb_slave.cross_strobe", "ahb_slave.cross_tag"]
reason = "address, write data, direction, byte lanes and tag are held stable while the request is high, and the core bridge reads them only once the synchronized request starts an access (specification, Clock crossing)"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.cross_rdata", "ahb_slave.cross_error", "ahb_slave.cross_ack_tag"]
reason = "read data, error and the returned tag are held stable while the acknowledge is high, and the AHB slave reads them only after the synchronized acknowledge (specification, Clock crossing)"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.fault_record_pair", "ahb_slave.fault_record_cause", "ahb_slave.fault_record_pc"]
reason = "the core side holds its fault report until the fabric side acknowledges it, and the fault record takes it only on the synchronized fault request (specification, Clock crossing and Resets)"

# Asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset.stage"]
reason = "rst_core_n asserts asynchronously and releases through a two-flop synchronizer on clk_core (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["fabric_reset.stage"]
reason = "rst_fabric_n asserts asynchronously and releases through a two-flop synchronizer on clk_fabric (specification, Resets)"

# Scan stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the eight chains after synthesis, while the RTL leaves scan_en and scan_in unread and ties scan_out low (specification, Scan)"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave acts on htrans[1] alone: SEQ is served as NONSEQ, and IDLE and BUSY both get a zero-wait OKAY (interface specification, AHB-Lite slave)"

# Views of the level's own layout
[files]
synth = "build/claim_order/synth/quail_lsc.v"
odb = "build/claim_order/final/quail_lsc.odb"
gds = "build/claim_order/final/quail_lsc.gds"

# Frozen against release 1.1
# The level is laid out anew from the patched copy by the flow's own stages, so its cells and wires
# differ from release 1.1's. What chip integration reads of the block stays as release 1.1's.
[frozen]
start = "build/quail_lsc/final/quail_lsc.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the level's layout is a new run of the flow on the patched RTL, whose changes reach both pipelines, the CSR block, the register files' clear and the four bank arbiters; the ports, their pin shapes and edge order and the die and core outline stay as release 1.1's, so that integration changes nothing at the block's boundary"

# Supply taps: TopMetal1 pins at W/6, W/2 and 5W/6 on the south and north edges
# make floorplan writes the points to build/quail_lsc/floorplan/power_sources.toml, and make
# check-floorplan compares them with these.
# Power comes from the peak workload's load phase, the higher of its two phases: 191.5 mW against
# 166.1 mW for the multiply-and-load phase (runs 106 and 107).
[power]
workload = "test=peak_workload"
from_ns = "peak_load_from_ns"
to_ns = "peak_load_to_ns"
sources.VDD = [
  ["TopMetal1", 435.20, 5.00],
  ["TopMetal1", 435.20, 1684.66],
  ["TopMetal1", 1325.60, 5.00],
  ["TopMetal1", 1325.60, 1684.66],
  ["TopMetal1", 2216.00, 5.00],
  ["TopMetal1", 2216.00, 1684.66],
]
sources.VSS = [
  ["TopMetal1", 455.20, 5.00],
  ["TopMetal1", 455.20, 1684.66],
  ["TopMetal1", 1345.60, 5.00],
  ["TopMetal1", 1345.60, 1684.66],
  ["TopMetal1", 2236.00, 5.00],
  ["TopMetal1", 2236.00, 1684.66],
]
