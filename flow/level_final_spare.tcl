# Spare-cell level: final_lp's settings, and the spare cells

# Spare cells
# One cluster's logic spares, by name and cell. A cluster chosen for a flip-flop also holds spare_flop.
set spare_logic {
    inv0 sg13g2_inv_1
    inv1 sg13g2_inv_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    xnor2 sg13g2_xnor2_1
    mux2 sg13g2_mux2_1
    buf sg13g2_buf_4
}
set spare_flop sg13g2_dfrbpq_1
# An antenna diode for a long wire of a later change, which may not add a cell
set spare_diode sg13g2_antennanp
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
# Cover radii from the cluster sites. A spare lies up to about 14 um from its site, and legalization moves
# it a few more, so the radii stay 20 um or more inside the limits of 150 and 250 um.
set spare_reach 130.0
set spare_flop_reach 225.0
# Sites go first to 20 um bins whose cells cover at most this share of them, since a cluster adds 120 to
# 170 um2 to the bin and had pushed apart the engines' densest logic
set spare_max_density 0.55
# Width of a cluster's rows before the next row is started
set spare_row_width 16.0
# Legalized spares against every cell and point of the rows, 10 um inside the limits for the moves of the
# later stages' legalization
set spare_placed_limits {140.0 240.0}
set spare_rounds 3

# Timing repair after the tree
# The push decision's paths from the bucket heads ended up to 0.40 ns short after routing with two skew
# buffers, and push_v1 0.17 ns short with none, while every path from these registers had 0.44 ns or more
# to spare. Four buffers take their clock about 0.4 ns later at the slow corner.
set skewed_registers {push_h0* push_v0* visited_h1* beat_visited* push_v1*}
set skew_buffers 4

# Repair on the routed database: a push decision register that still misses setup takes its clock up to two
# buffers later (about 0.1 ns each at the slow corner), while the paths from it keep 0.2 ns to spare
set eco_skew_registers {gen_engine*.u_engine.push_* gen_engine*.u_engine.visited_h1* gen_engine*.u_engine.beat_visited*}
set eco_skew_stages 2
set eco_skew_step 0.1
set eco_skew_room 0.2
