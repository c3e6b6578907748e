# Final database of an ECO level, written under the names of the released flow's last stage

source flow/common.tcl
open_stage_corners eco_2_route

global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build/6_final_antenna.rpt]

# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_db $build/eco_3_final.odb

# Timing on extracted wires
extracted_parasitics 6_final {slow fast}
report_stage 6_final 1 [list drc_markers [marker_count $build/eco_2_route_drc.rpt] antenna_violations $antennas]
report_clock_skew -digits 3 >> $build/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_final.rpt
foreach corner {slow fast} {
    foreach delay {max min} {
        set stream [open $build/6_final.rpt a]
        puts $stream "corner $corner $delay"
        close $stream
        report_checks -path_delay $delay -corner $corner -group_path_count 5 -format end >> $build/6_final.rpt
    }
}
file copy -force $build/6_final.rpt $build/eco_3_final.rpt
