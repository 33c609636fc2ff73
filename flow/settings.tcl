# Flow settings

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
# Standard-cell timing from the flow platform's copy, which sign-off reads
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set cell_gds $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds $kit_dir/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set site CoreSite

# Floorplan outline
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision ni {base narrow}} {
  error "settings: revision $revision is neither base nor narrow"
}
set utilization 0.50
set aspect_ratio 1.3
# Base core, sized at RTL freeze for 50% utilization of the frozen netlist
# and a 1.3 : 1 die (2000.64 x 1538.46 um), and fixed since, in whole sites
# and rows
set base_core_width 1940.16
set base_core_height 1477.98
# A multiple of both the site width and the row height
set ring_margin 30.24
# The narrow revision gives up this share of the base core width, in whole sites
set strip_fraction [expr {1.0 / 11.0}]
set narrow_utilization 0.55

# Macro placement
set macro_halo 20.0
set channel 100.0
set row_west_offset 300.0
set row_gap 80.0
set dwell_west_offset 60.0

# West landing fence
set fence_width 30.0
set fence_height 220.0

# Pins
set pin_pitch_side 3.36
set pin_pitch_top 2.88
set pin_layer_side Metal3
set pin_layer_top Metal2

# Routing layers
set min_signal_layer Metal2
set max_signal_layer Metal5
# Clock nets run on the two upper layers, whose resistance is a quarter of
# the lower layers', so that long tree wires add little delay and skew
set min_clock_layer Metal4
set max_clock_layer Metal5

# Power grid
set rail_width 0.44
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 3.0
set strap_m4_width 1.0
set strap_m5_width 2.0
set strap_m5_pitch 75.6
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Placement
set place_density 0.60
# Longest wire that one driver takes, in um
set max_wire_length 400
# Buffer that drives each SRAM input from its pin edge
set sram_pin_buffer sg13g2_buf_4
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock tree, within the kit's fanout limit of 8
set clock_gate_cell sg13g2_slgcp_1
# Each clock gate drives its subtree's root through this buffer alone
set tree_gate_buffer sg13g2_buf_4
# Buffer levels below each gate or ungated root, per clock
set tree_levels_clk 4
set tree_levels_pclk 3
# Tree buffers by the largest load in fF that each drives within about
# 110 ps of slew at the slow corner, and the input capacitances in fF
set tree_cells {sg13g2_buf_4 55 sg13g2_buf_8 110 sg13g2_buf_16 220}
set tree_input_caps {sg13g2_buf_2 2.62 sg13g2_buf_4 3.70 sg13g2_buf_8 8.57 sg13g2_buf_16 17.05 sg13g2_slgcp_1 4.98}
set sink_pin_cap 2.94
# Clock wire capacitance in fF/um, the platform's value at the slow scale
set tree_wire_cap 0.162
# Trunk and hub lines from the pin, one repeater every step um
set tree_trunk_cell sg13g2_buf_16
set tree_trunk_step 800
# Load budget in fF of the trunk's last stage, which drives the hub buffers
# at the end of a long wire: in cts-21 the pin buffer drove 700 um and four
# hubs, 170 fF, and the hubs' inputs saw 0.136 ns of slew at the slow corner
set tree_trunk_budget 130
# Pad buffer in front of an early domain, and its delay in ns at slow
set tree_pad_cell sg13g2_buf_2
set tree_pad_delay 0.105
# A pad that takes a node this far past the clock's latest register, in ns,
# is taken back
set tree_pad_overshoot 0.015
# Sign-off slew limit at register clock pins, in ns, for the clock report
set clock_slew_limit 0.15
# Slew at the slow corner, in ns, on the tree stage's global routes, above
# which a tree pin's driver is sized up, split or repeated
# (feed_tree_pins), and the higher limit at register clock pins. On
# signoff-11's global routes the pins that the extracted
# layouts showed over 0.15 ns read 0.65 to 0.75 of their extracted slew
# (clock_tree_u_window_table_line_1/A 0.230 against 0.343 ns,
# clock_tree_u_power_d_0/A 0.181 against 0.282 ns), so 0.10 ns there stands
# for about 0.14 ns extracted. Register pins read alike in both.
set tree_route_slew 0.10
set tree_route_register_slew 0.12
# Rounds of global routing and repair of the slow tree pins at the tree stage
set tree_repeat_passes 3
# Toggle rates of the gated clocks relative to their clock, from the
# gate-level activity of the sustained workload in release run signoff-8,
# for the flow's tree power estimate
set gate_rates {u_fft 0.612 u_power 0.102 u_filter 0.413 u_moment 0.549 u_ingest 0.163 u_window_table 0.0064 u_regs 0.0102}
# SRAM clocks lead the earliest register clock by this much, in ns
set sram_clock_lead 0.5
# Longest wire on an SRAM clock branch, in um, and the delay of one branch
# stage at the slow corner, in ns
set sram_clock_reach 400
set sram_stage_delay 0.145
# Register spread that the balancing leaves below the latest register, in ns
set tree_balanced_spread 0.15

# Timing repair. Every setup repair aims at this margin at the slow corner,
# in ns, so that a rebuild on another machine keeps a positive slack.
set setup_margin 0.1
set hold_margin 0.1
set eco_hold_margin 0.05
# The ECO buffers drivers on up to this many failing paths whose output
# slew stays above this limit after sizing, in ns, with this cell
set eco_buffer_paths 100
set eco_buffer_slew 0.35
set eco_buffer sg13g2_buf_4
# A new ECO buffer legalized farther than this from its driver, in um, is
# taken out again
set eco_buffer_reach 20
set setup_repair_tns 100

# Global route capacity kept free per layer
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp

# Extraction rules of the kit
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
