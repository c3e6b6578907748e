# Pin placement

source flow/common.tcl
open_stage 2_3_macros

# Pins sit at fixed places so that both revisions share them exactly.
# Each group is spread evenly over its span and put on the track grid.
proc place_edge_pins {names edge layer first last pitch} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {round(($first + $index * $step) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Ingest stream on the west edge, level with the front end
set ingest_pins [concat [bus s_axis_tdata 128] s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready]
place_edge_pins $ingest_pins west Metal3 {*}$ingest_pin_span $track_pitch_y

# Host stream and its clock on the east edge, below the keep-out
set host_pins [concat [bus m_axis_tdata 64] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready host_clk]
place_edge_pins $host_pins east Metal3 {*}$host_pin_span $track_pitch_y

# Clock, resets and scan on the south edge, in the channels of engine 0's macro row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [[$block getCoreArea] yMin]} {
        lappend edges [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
    }
}
set edges [lsort -real -index 0 $edges]
if {[llength $edges] != 3} {
    error "found [llength $edges] macros on the south edge, expected 3"
}
set channel_margin 10.0
set first_channel [list [expr {[lindex $edges 0 1] + $channel_margin}] [expr {[lindex $edges 1 0] - $channel_margin}]]
set second_channel [list [expr {[lindex $edges 1 1] + $channel_margin}] [expr {[lindex $edges 2 0] - $channel_margin}]]

set control_pins {scan_en core_clk test_mode}
place_edge_pins $control_pins south Metal2 {*}$first_channel $track_pitch_x

# Resets at the south end of the east column, next to the four reset synchronizers and the FIFO that take
# them, since both cross to the other domain there
place_edge_pins {core_rst_n host_rst_n} south Metal2 {*}$reset_pin_span $track_pitch_x
set scan_pins [concat [bus scan_in 8] [bus scan_out 8]]
place_edge_pins $scan_pins south Metal2 {*}$second_channel $track_pitch_x

write_stage 2_4_pins
report_stage 2_4_pins
