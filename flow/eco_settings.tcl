# ECO settings, by stage

# Patch
# The cones come from the patched RTL's synthesis, which names plain flops. The layout's registers are scan
# flops, as in the released flow's swap.
set eco_prefix eco1
# A new register is drawn towards the macro pin that it samples this many times harder than towards its
# other pins, so that it lands next to the pin, as the released read registers do.
set macro_pin_weight 8.0
set relaxation_rounds 30
# A register that samples a macro pin, and the cells between them, go this far out from the macro's pin edge,
# beyond the pin halo
set macro_pin_offset 26.0
# Buffer that taps a released net for the ECO's cells, beside the net's driver
set tap_buffer sg13g2_buf_1

# Clock
# A new register joins a leaf of its sibling's clock with a free place, the nearest within this distance, so
# that its clock wire stays short: at 150 um some leaves broke sign-off's clock slew limit of 150 ps at the
# typical corner. Liberty's fanout limit of 8 binds the clock leaves too.
set clock_leaf_reach 40.0
set clock_leaf_fanout 8

# Repair rounds on the routed database
set eco_patch_rounds 3
