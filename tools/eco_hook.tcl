# Router settings of laypnr's own for the ECO's repair rounds, sourced by the ECO routing stage

# Repair leaves every cell where it stands and the clock tree as it is: its cell moves and its last steps
# (higher prices, changes in the clock tree) would move released cells and released clock buffers.
set eco_repair_options {-skip_cell_moves -skip_last_gasp}
