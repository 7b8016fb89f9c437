# Quail-LSC flow settings

set design quail_lsc
set flow_threads 8

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typical) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
set macro_corner(slow) slow_1p08V_125C
set macro_corner(typical) typ_1p20V_25C
set macro_corner(fast) fast_1p32V_m55C

# Cells kept out of synthesis and repair
# The clock gate is instantiated only through its wrapper, and the others are the kit's special cells.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Synthesis
# Combinational delay that mapping aims at, derived from the period in the specification
set synth_delay_ps 5500
set synth_driver sg13g2_buf_4
set synth_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# Utilization counts the synthesized cells and the macros over the core area.
set core_utilization 0.52
# The outline was sized at 52%. Delay-targeted synthesis and the divider's overlapped digit
# selection fill the same core to about 53%, so the check allows up to 54%.
set utilization_ceiling 0.54
set core_aspect 1.6
set core_margin 20.0
set site CoreSite
set min_core_height 1451.0

# Signal routing on Metal1 to Metal5; TopMetal2 belongs to the chip
set signal_layer_bottom Metal1
set signal_layer_top Metal5
set route_layer_bottom Metal2
set pin_layer_east_west Metal5
set pin_layer_south Metal4

# Scan chains: seven on clk_core, then one on clk_fabric
set scan_chains {clk_core 7 clk_fabric 1}
set scan_enable scan_en

# Timing
set timing_mode func
set clock_ports {clk_core clk_fabric}
set timing_corner slow

# Wire capacitance of each corner against the nominal extraction: maximum RC at the slow corner
# and minimum RC at the fast one
set rc_scale(slow) 1.12
set rc_scale(typical) 1.0
set rc_scale(fast) 0.88

# Repair holds data nets to this slew at the slow corner, well inside the cells' 2.5 ns limit.
set data_slew_target 0.75

# Macros take their clock this far ahead of the registers' mean arrival (slow corner), so that
# register-driven macro inputs meet the macros' long hold time.
set memory_lead 0.6

# Placement
# Target density of the standard cells in the space the macros leave.
set place_density 0.60
