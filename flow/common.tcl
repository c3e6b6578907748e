# Shared by the layout stages

source flow/settings.tcl
set build $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set_thread_count 8

proc open_stage {name} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $::build/$name.odb
    read_sdc $::sdc_file
    source $::rc_script
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Short report: area and, once cells are placed, slow-corner timing with ideal clocks
proc report_stage {name {timing 0}} {
    set report $::build/$name.rpt
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set stdcell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set stdcell_area [expr {$stdcell_area + $area}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box getDX] * [$box getDY] / 1e6}]
    }
    set file [open $report w]
    puts $file "stage $name"
    puts $file [format "instances %d" [llength [$block getInsts]]]
    puts $file [format "core_area_um2 %.0f" [expr {[$core dx] * [$core dy] / 1e6}]]
    puts $file [format "macro_area_um2 %.0f" $macro_area]
    puts $file [format "row_area_um2 %.0f" $row_area]
    puts $file [format "stdcell_area_um2 %.0f" $stdcell_area]
    puts $file [format "utilization_pct %.1f" [expr {100.0 * $stdcell_area / $row_area}]]
    if {$timing} {
        puts $file [format "worst_slack_ns %.3f" [sta::worst_slack -max]]
        puts $file [format "tns_ns %.3f" [sta::total_negative_slack -max]]
        puts $file [format "worst_hold_slack_ns %.3f" [sta::worst_slack -min]]
    }
    close $file
    if {$timing} {
        report_checks -path_delay max -group_path_count 10 -format end >> $report
        report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $report
    }
}
