# gatesyn script: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR [units | like CHOICES | gating]

lassign $argv file_list sdc_file out_dir mode like_file
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# Technology and libraries
# The technology LEF gives the wire values; without it a wire-load model more than doubles large IHP blocks.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Cells kept out of the netlist
# Every register maps to sg13g2_dfrbpq_1 so that the layout can swap it one for one into sg13g2_sdfrbpq_1.
# sg13g2_slgcp_1 stays free because the RTL instantiates it behind the clock_gate wrapper.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner*
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
unset_dont_use sg13g2_slgcp_1

# Clock gates on register banks with an enable, for the low-power level. The gate's test pin is left tied
# low here, and the layout's scan swap joins it to scan_en.
if {$mode eq "gating"} {
    set_clock_gating -cells sg13g2_slgcp_1
}

# Register policy
# Registers keep their names and their RTL polarity, and constant or equal ones stay, so that the
# register-by-register checks against the RTL pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Design
set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list_file
read_rtl -top puu {*}$files

# Units kept apart
# A count by unit needs the units built as kept modules. That costs timing and renames their cells, so
# this build only reports, and the netlist for layout comes from a flat build.
if {$mode eq "units"} {
    set_keep_hierarchy front_end tile_dispatch unwrap_engine output_mux async_fifo host_stream
}

read_sdc -read_dir /opt/signoff $sdc_file

# Build
if {$mode eq "units"} {
    synthesize -effort medium
    set count_file $out_dir/synth_units.txt
} else {
    # A change on a released layout (an ECO level) builds each operator as the released synthesis did,
    # from that run's report_choices, so that the parts the change leaves alone keep their released form
    # and the new netlist can be proved against the released layout. Without it a multiplier of the PDV
    # unit came out in another form, which sign-off's equiv could not decide against the released cells.
    set like {}
    if {$mode eq "like"} {
        set like [list -like $like_file]
    }
    synthesize -effort medium -stages $out_dir/stages {*}$like
    report_choices > $out_dir/synth_choices.txt
    write_netlist $out_dir/synth.v

    report_results > $out_dir/synth_results.txt
    report_design_area >> $out_dir/synth_results.txt
    report_checks -path_count 20 > $out_dir/synth_paths.txt
    report_cell_usage -flat > $out_dir/synth_cells.txt
    set count_file $out_dir/synth_count.txt
}

# Cells and area by unit
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} {
        set unit puu
    }
    if {![dict exists $units $unit]} { dict set units $unit {} }
    dict lappend units $unit $master
}
set report [open $count_file w]
puts $report [format "%-24s %8s %8s %8s %12s" unit cells buffers logic area_um2]
set totals {0 0 0 0.0}
foreach unit [lsort [dict keys $units]] {
    set masters [dict get $units $unit]
    set cells [llength $masters]
    set buffers [llength [lsearch -all -regexp $masters {^sg13g2_(buf_|dlygate|tiehi|tielo)}]]
    set logic [expr {$cells - $buffers}]
    set area 0.0
    foreach master $masters { set area [expr {$area + [get_property [get_lib_cells */$master] area]}] }
    puts $report [format "%-24s %8d %8d %8d %12.0f" $unit $cells $buffers $logic $area]
    set totals [list [expr {[lindex $totals 0] + $cells}] [expr {[lindex $totals 1] + $buffers}] \
        [expr {[lindex $totals 2] + $logic}] [expr {[lindex $totals 3] + $area}]]
}
puts $report [format "%-24s %8d %8d %8d %12.0f" total {*}$totals]
close $report
