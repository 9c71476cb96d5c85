# Flow settings for ebtrack, read by every stage

set design ebtrack

# The outline's settings come from the configuration that FLOW_CONFIG names (flow/configs.tcl). BUILD_DIR
# points a stage at another build folder of the same configuration, such as rev B's.
source [file join [file dirname [info script]] configs.tcl]
set flow_config [flow_config_name]
dict for {key value} [flow_config] {
  set $key $value
}
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set threads 4

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set basis_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$bank_master.lef $sram_dir/lef/$basis_master.lef]

# The kit ships the SRAMs' fast view at -55 C only, so the fast corner pairs it with the -40 C cells.
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib \
             $sram_dir/lib/${basis_master}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
             $sram_dir/lib/${basis_master}_fast_1p32V_m55C.lib]]

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Synthesis
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_period_ps 7518

# Floorplan
# target_utilization and core_size come from the configuration.
set aspect_ratio 1.3
set macro_halo 20.0
set core_margin 10.0
set row_site CoreSite
set scan_flop_area 63.504

# Scan
set scan_max_length 800
set scan_core_chains 8
set scan_stitched 1
set scan_strip_height 40.0

# Power grid
set rail_width 0.44
set core_stripe_width 2.2
set core_stripe_pitch 37.8
set top_stripe_width 6.0
set top_stripe_pitch 75.6
set sram_stripe_width 2.2
set sram_stripe_pitch 20.0

# Parasitics by corner
# Sign-off extracts once and times the slow corner at 1.12 times that capacitance and the fast corner at 0.88.
# Our estimates and extractions take the same factors, since run 13 timed nominal capacitance and its worst
# path read 0.48 ns better than sign-off's.
set cap_scale [dict create slow 1.12 fast 0.88]

# The stages time the slow and fast corners. The hand-off views and their checks add the typical corner,
# at the capacitance that sign-off gives it.
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib \
                   $sram_dir/lib/${basis_master}_typ_1p20V_25C.lib]
set typ_cap_scale 1.0

# Placement
set buffer_gain 4.0
set min_signal_layer Metal2
set max_signal_layer Metal5
