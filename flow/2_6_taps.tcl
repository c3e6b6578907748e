# Rows around the macros

source flow/common.tcl
open_stage 2_5_keepout

# The kit's cells carry their own well and substrate ties, so no tap cells are placed, and only the rows
# under the macros are removed, with the row that touches a macro edge, whose rail would lie on the
# macro's Metal1 obstruction. Rows also stop two sites short of a macro's side, because a rail that ends on
# the macro's edge touches its Metal1 obstruction.
cut_rows -halo_width_x 0.96 -halo_width_y 1.0

write_stage 2_6_taps
report_stage 2_6_taps
