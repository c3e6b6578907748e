# Detailed routing

source flow/common.tcl
open_stage_corners 5_2_fill

# Detailed routing starts only from a clean global route
set stream [open $build/5_1_global_route.rpt]
if {![regexp -line {^overflow_edges (\d+)$} [read $stream] -> overflow]} {
    error "no overflow figure in $build/5_1_global_route.rpt"
}
close $stream
if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges, see $build/5_1_congestion.rpt"
}

set_routing_layers -signal [lindex $routing_layers 0]-[lindex $routing_layers end]
detailed_route -output_drc $build/5_3_route_drc.rpt \
    -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers end] \
    -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $build/5_3_route_antenna.rpt]

# Timing on the global routes, since extraction comes with the final database
estimate_parasitics -global_routing
write_stage 5_3_route
report_stage 5_3_route 1 [list drc_markers [marker_count $build/5_3_route_drc.rpt] antenna_violations $antennas]
