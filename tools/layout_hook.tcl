# Router settings of laypnr's own, sourced by every layout stage once its database and constraints are read

# Timing repair may spend up to 20% of area for 1% of the period; the rows have room to spare
set_opt_config -area_per_period 20

# High effort adds rounds to setup repair and places new logic again
set_effort high
