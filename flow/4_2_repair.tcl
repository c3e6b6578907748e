# Timing repair behind the clock tree

source flow/common.tcl
open_stage_corners 4_1_cts
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Useful skew at the engines' push decision. Its registers end paths of about six nanoseconds of logic
# from the bucket heads and the popped pixel, which repair could not shorten (-0.07 ns in sign-off at
# the final revision), and start paths with at least 0.25 ns to spare. Their clock is taken two buffers
# later, a leaf net at a time, since insert_buffer drives the load pins of one net.
foreach engine {0 1 2 3} {
    set groups [dict create]
    foreach name $skewed_registers {
        foreach pin [get_pins -quiet "gen_engine\\\[$engine\\\].u_engine.$name/CLK"] {
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    if {[dict size $groups] == 0} {
        error "no register of engine $engine's push decision found for the clock skew"
    }
    dict for {net pins} $groups {
        for {set stage 0} {$stage < $skew_buffers} {incr stage} {
            insert_buffer -buffer_cell $skew_buffer -load_pins $pins -buffer_name skew_engine$engine
        }
    }
}

# Setup first, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Power recovery on paths with slack to spare, where a level asks for it
if {$power_recovery_pct > 0} {
    repair_timing -recover_power $power_recovery_pct
}

join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 4_2_repair
report_stage 4_2_repair 1
