# Base revision with ECO 1 and ECO 2, laid out from synthesis

# Timing repair after the tree
# The push decision's paths from the bucket heads ended 0.20 ns short after routing with two skew buffers,
# and push_v1 0.19 ns short with none, while every path from these registers had 0.68 ns or more to spare.
# Four buffers take their clock about 0.4 ns later at the slow corner.
set skewed_registers {push_h0* push_v0* visited_h1* beat_visited* push_v1*}
set skew_buffers 4
