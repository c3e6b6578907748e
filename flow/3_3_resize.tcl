# Buffering and sizing

source flow/common.tcl
open_stage 3_2_scan_stitch
set_dont_use $dont_use_cells

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# Port buffers
# The abstract's antenna figures describe the wiring between each pin and the first or last cell behind it.
# Every signal pin therefore gets one buffer of a set type, placed from the pin's position alone, fixed, left
# alone by repair and kept clear of other cells, so that this wiring comes out the same in both revisions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc port_buffer_of {bterm cell} {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        return NULL
    }
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getName] ne $cell} {
        return NULL
    }
    return $inst
}

# The clocks and the test ports under case analysis were left out above. A clock's buffer is its tree's root.
set ports {}
set inserted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set cell [expr {$name in $clock_ports ? $clock_port_buffer : $port_buffer}]
    set inst [port_buffer_of $bterm $cell]
    if {$inst eq "NULL"} {
        if {[$bterm getIoType] ne "INPUT"} {
            error "output $name is not driven by a port buffer alone"
        }
        insert_buffer -buffer_cell $cell -net $name -buffer_name port_buffer
        set inst [port_buffer_of $bterm $cell]
        if {$inst eq "NULL"} {
            error "no buffer on $name after insert_buffer"
        }
        incr inserted
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$core xMin]} {
        lappend ports [list west $y $x $bterm $inst]
    } elseif {$x >= [$core xMax]} {
        lappend ports [list east $y $x $bterm $inst]
    } elseif {$y <= [$core yMin]} {
        lappend ports [list south $x $y $bterm $inst]
    } else {
        error "pin $name lies on no edge of the core"
    }
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
}
set rows [lsort -integer -index 1 $rows]
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {box boxes} {
    lassign $box left bottom right top
    foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            return 1
        }
    }
    return 0
}

# West and east buffers sit at the core edge in the row level with the pin. The south pins stand closer
# than a buffer is wide, so each south buffer goes under its pin in the lowest row where it fits beside the
# buffers of the pins west of it.
set placed {}
foreach port [lsort -index 0 [lsort -integer -index 1 $ports]] {
    lassign $port edge along across bterm inst
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch $edge {
        west  { set wanted [$core xMin] }
        east  { set wanted [expr {[$core xMax] - $width}] }
        south { set wanted [expr {$along - $width / 2}] }
    }
    set location ""
    foreach row $rows {
        lassign $row row_left row_bottom row_right row_top orient site
        if {$edge ne "south" && ($along < $row_bottom || $along >= $row_top)} {
            continue
        }
        set left [expr {$row_left + round(double($wanted - $row_left) / $site) * $site}]
        set cell_box [list $left $row_bottom [expr {$left + $width}] [expr {$row_bottom + $height}]]
        if {$left < $row_left || $left + $width > $row_right || [overlaps $cell_box $placed]
                || [overlaps $cell_box $hard_blockages]} {
            continue
        }
        set location [list $left $row_bottom $orient]
        break
    }
    if {$location eq ""} {
        error "no row for the buffer of pin [$bterm getName] on the $edge edge"
    }
    lassign $location left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    lappend placed $cell_box
}

# Clearance round the buffers, row by row. A blockage may not cover a fixed cell, so the buffers themselves
# are cut out of it.
set clearance [expr {round($port_buffer_clearance * $dbu)}]
set spans [dict create]
foreach cell_box $placed {
    lassign $cell_box left bottom right top
    foreach row $rows {
        lassign $row row_left row_bottom row_right row_top
        set span_left [expr {max($row_left, $left - $clearance)}]
        set span_right [expr {min($row_right, $right + $clearance)}]
        if {$row_top > $bottom - $clearance && $row_bottom < $top + $clearance && $span_left < $span_right} {
            dict lappend spans [list $row_bottom $row_top] [list $span_left $span_right]
        }
    }
}
set blockages 0
dict for {row_span row_spans} $spans {
    lassign $row_span row_bottom row_top
    set cuts {}
    foreach cell_box $placed {
        if {[lindex $cell_box 1] == $row_bottom} {
            lappend cuts [list [lindex $cell_box 0] [lindex $cell_box 2]]
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $row_spans] {
        lassign $span left right
        if {[llength $merged] > 0 && $left <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
        } else {
            lappend merged $span
        }
    }
    foreach span $merged {
        lassign $span left right
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_left cut_right
            if {$cut_right <= $left || $cut_left >= $right} {
                continue
            }
            if {$cut_left > $left} {
                odb::dbBlockage_create $block $left $row_bottom $cut_left $row_top
                incr blockages
            }
            set left [expr {max($left, $cut_right)}]
        }
        if {$left < $right} {
            odb::dbBlockage_create $block $left $row_bottom $right $row_top
            incr blockages
        }
    }
}
puts "port buffers: [llength $placed] fixed beside their pins, $inserted of them added here, $blockages blockages round them"

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup

estimate_parasitics -placement
write_stage 3_3_resize
report_stage 3_3_resize 1
