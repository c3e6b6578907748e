# Layout settings by stage

# Kit
# The layout takes its LEF from OpenROAD's platform for the kit, which names the vias as sign-off reads them.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs [list \
    $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
    $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]
set rc_script $platform/setRC.tcl
# Sign-off extracts with the technology LEF's cut resistances, which the database does not keep, and takes
# the slow corner at 1.12 times the extracted capacitance and the fast one at 0.88. The platform's wire
# estimates give vias a tenth of that resistance. Every timing step here uses the sign-off figures.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 fast 0.88}
set rcx_rules $platform/rcx_patterns.rules
set site CoreSite

# Floorplan
set die_width 2460.0
set die_height 1760.0
set core_margin_x 4.8
set core_margin_y 3.78

# Routing layers and tracks
# The kit's own track pattern misses the cell pins, so every signal layer gets the pin grid.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# Wires start on Metal2, as in the kit's reference flow. Metal1 keeps the rails and cell pins, and its few
# free tracks were where the last gcell edges overflowed.
set routing_layers {Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan flops
set plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbpq_1

# Macro rows
set phase_master RM_IHPSG13_1P_256x64_c2_bm_bist
set quality_master RM_IHPSG13_1P_256x64_c2_bm_bist
set link_master RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_gap 60.0
set band_height 300.0
set pin_halo 20.0
# The SRAMs' wells and buried n-layer reach close to their edges, and the kit wants 3.2 um of p-well
# between buried n-layers of different nets (NBL.c) and 2.2 um to an n-well (NBL.d). Every side of a macro
# therefore keeps this much free of cells, and the back-to-back rows stand apart by two cell rows.
set well_halo 5.0
set pair_gap_rows 2

# Keep-out for the process monitor
set keepout_size 350.0

# Pins
set ingest_pin_span {1100.0 1740.0}
set host_pin_span {500.0 1390.0}
set reset_pin_span {2320.0 2420.0}

# Power grid
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 2.2
set top_strap_pitch 75.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement
set place_density 0.62
set max_wire_length 1000
# Every signal pin drives or is driven by one fixed buffer placed from the pin alone, with this much free
# around it, so that both revisions draw the same wire behind each pin and their abstracts agree
set port_buffer sg13g2_buf_4
set clock_port_buffer sg13g2_buf_8
set port_buffer_clearance 4.8
set unload_width 80.0
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Clock tree
# Liberty's fanout limit of 8 binds the tree as well, so no cluster may be larger.
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.25
# Three levels put the SRAM clock pins about 0.5 ns ahead of the engine registers at the slow corner.
set sram_clock_lift 3

# Timing repair after the tree
set setup_margin 0.0
set hold_margin 0.08
# Share of the paths with slack to spare that repair may resize for power after setup and hold (0: none)
set power_recovery_pct 0
# Registers of each engine's push decision, clocked two buffers late (about 0.2 ns at the slow corner)
set skewed_registers {push_h0* push_v0* visited_h1* beat_visited*}
set skew_buffer sg13g2_buf_2
set skew_buffers 2
# After routing, with the extracted wires, setup is repaired to a margin above zero, in up to three rounds
set eco_setup_margin 0.15
set eco_rounds 3

# Global routing
# Capacity cuts by layer. The macro gaps carry every north-south wire, so Metal2 and Metal4 keep nearly all
# their tracks there: cuts of 0.65 and 0.15 overflowed by 7,000 tracks.
set routing_adjustments {Metal2 0.05 Metal3 0.05 Metal4 0.0 Metal5 0.0}

# Antennas and fill
set diode_cell sg13g2_antennanp
# Decap cells break the kit's Metal1 spacing rule, so the rows are filled with plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of one level that differ from the above (flow/level_<level>.tcl), read last
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
