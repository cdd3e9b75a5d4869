# =============================================================================
# settings.tcl: kit views and flow settings by stage
# =============================================================================

set design_top      warp
set build_dir       [expr {[info exists ::env(WARP_BUILD)] ? $::env(WARP_BUILD) : "build/warp"}]
set flow_sdc        [expr {[info exists ::env(WARP_SDC)] ? $::env(WARP_SDC) : "constraints/func.sdc"}]

# =============================================================================
# Kit
# =============================================================================

set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow)  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set sram_masters    {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

# SRAM views come from the PDK. The platform's copy of the 256x48 Liberty
# gives A_DOUT a maximum capacitance of 6.4e-14 pF, which stops repair_design.
set macro_lefs {}
foreach corner {slow fast} { set macro_libs($corner) {} }
foreach master $sram_masters {
    lappend macro_lefs $sram_dir/lef/$master.lef
    foreach corner {slow fast} {
        lappend macro_libs($corner) $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
}

# =============================================================================
# Synthesis
# =============================================================================

set synth_period_ps 7326
# Parallel-prefix carry logic: the default ripple carry sets the clk_mem
# address paths.
set adder_map       $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set dont_use_cells  {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min  4
set tie_hi          {sg13g2_tiehi L_HI}
set tie_lo          {sg13g2_tielo L_LO}
set abc_driver      sg13g2_buf_4
set abc_load        6.0

# =============================================================================
# Floorplan
# =============================================================================

# Outline fixed at RTL freeze (specification 11.1), so that a netlist change
# moves utilization and not the outline
set core_width      1852.32
set core_height     1323.0
set core_margin_x   10.08
set core_margin_y   11.34
set site_name       CoreSite
set row_height      3.78
set site_width      0.48
set track_x_pitch   0.48
set track_y_pitch   0.42
set signal_layers   {Metal2 Metal5}
set clock_layers    {Metal2 Metal5}

# =============================================================================
# Macros
# =============================================================================

# Cache macros in two columns either side of the spine and four rows from
# the north edge, vertex macros side by side in the south-west corner
set cache_master    RM_IHPSG13_1P_256x32_c2_bm_bist
set vertex_master   RM_IHPSG13_1P_256x48_c2_bm_bist
set spine_width     120.0
set channel_height  100.0
set stack_gap       10.0

# The keep-out is narrow on the macro pin side so that the capture registers
# can sit at the pins.
set halo_pin_side   5.0
set halo_other      10.0

# =============================================================================
# Pins
# =============================================================================

set pin_hor_layers  {Metal3 Metal5}
set pin_ver_layers  {Metal2 Metal4}
set pin_edges {
    top    {fill_*}
    right  {out_*}
    left   {cfg_* clk_* rst_* scan_*}
}

# =============================================================================
# Power grid
# =============================================================================

set pdn_rail_width      0.44
set pdn_m5_width        2.2
set pdn_m5_pitch        75.6
# Metal5 straps run mid-row, clear of the Metal1 rails, so that the stacked
# vias from the rails to TopMetal1 can pass beside them.
set pdn_m5_offset       1.89
set pdn_tm1_width       2.2
set pdn_tm1_pitch       75.6
set pdn_tm1_offset      13.6
set pdn_macro_m5_width  2.2
set pdn_macro_m5_pitch  20.0
set pdn_macro_m5_offset 10.0

# =============================================================================
# Placement
# =============================================================================

set place_density   0.62
set setup_margin    0.0
set tns_end_percent 100
# Margins on Liberty's slew and capacitance limits. Against the sign-off
# extraction of run route-01, nets estimated above 50 fF came out 1.33 times
# larger on the whole and 2.1 times at the 90th percentile.
set slew_margin     20
# Hold margin at global route, at both corners; at the slow corner the SRAM inputs
# need 0.85 to 1.4 ns of hold
set grt_hold_margin 0.05
set cap_margin      20
