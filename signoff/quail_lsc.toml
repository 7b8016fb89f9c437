# Quail-LSC sign-off configuration

include = "signoff/quail_lsc.limits.toml"
design = "design.json"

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

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave acts on htrans[1] alone: SEQ is served as NONSEQ, and IDLE and BUSY both get a zero-wait OKAY (interface specification, AHB-Lite slave)"

# Views that the flow writes
[files]
synth = "build/quail_lsc/synth/quail_lsc.v"
odb = "build/quail_lsc/final/quail_lsc.odb"
gds = "build/quail_lsc/final/quail_lsc.gds"

# Supply taps: TopMetal1 pins at W/6, W/2 and 5W/6 on the south and north edges
# The points move with the outline until RTL freeze: make floorplan writes them to
# build/quail_lsc/floorplan/power_sources.toml, and make check-floorplan compares.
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
