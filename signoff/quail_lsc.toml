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

# Views that the flow writes
# The routed database and GDS come from the routing stage, which the flow does not reach yet.
[files]
synth = "build/quail_lsc/synth/quail_lsc.v"
odb = "build/quail_lsc/final/quail_lsc.odb"
gds = "build/quail_lsc/final/quail_lsc.gds"

# Supply taps: TopMetal1 pins at W/6, W/2 and 5W/6 on the south and north edges
# The points sit on the floorplan's tap pins and move with the outline until RTL freeze.
[power]
sources.VDD = [
  ["TopMetal1", 439.24, 5.0], ["TopMetal1", 1327.72, 5.0], ["TopMetal1", 2216.2, 5.0],
  ["TopMetal1", 439.24, 1680.88], ["TopMetal1", 1327.72, 1680.88], ["TopMetal1", 2216.2, 1680.88],
]
sources.VSS = [
  ["TopMetal1", 449.24, 5.0], ["TopMetal1", 1337.72, 5.0], ["TopMetal1", 2226.2, 5.0],
  ["TopMetal1", 449.24, 1680.88], ["TopMetal1", 1337.72, 1680.88], ["TopMetal1", 2226.2, 1680.88],
]
