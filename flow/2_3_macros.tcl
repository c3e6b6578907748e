# Macro placement

source flow/common.tcl
open_stage 2_2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width 0.48
set row_height 3.78

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size $phase_master] phase_width macro_height
lassign [master_size $quality_master] quality_width
lassign [master_size $link_master] link_width

# Rows, each on a whole number of cell rows
# Engine 0 sits on the south edge, engines 1 and 2 back to back in the middle, engine 3 below the front end.
# The gap between engines 1 and 2 comes out of band B, so engine 3 and the front end keep their place.
set pair_offset [expr {ceil(($macro_height + $band_height) / $row_height) * $row_height}]
set macro_rows [expr {ceil($macro_height / $row_height) * $row_height}]
set pair_gap [expr {$pair_gap_rows * $row_height}]
set row_y(0) $core_bottom
set row_y(1) [expr {$row_y(0) + $pair_offset}]
set row_y(2) [expr {$row_y(1) + $macro_rows + $pair_gap}]
set row_y(3) [expr {$row_y(1) + $macro_rows + $pair_offset}]

# Pins face the engine's logic band
set row_orient(0) MX
set row_orient(1) R0
set row_orient(2) MX
set row_orient(3) R0

# Columns: phase, then quality and link side by side, with the engine's select logic at their junction
set gap [expr {ceil($macro_gap / $site_width) * $site_width}]
set column_x(phase) $core_left
set column_x(quality) [expr {$column_x(phase) + ceil($phase_width / $site_width) * $site_width + $gap}]
set column_x(link) [expr {$column_x(quality) + ceil($quality_width / $site_width) * $site_width + $gap}]

proc add_blockage {left bottom right top soft} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {gen_engine\\?\[(\d+)\\?\]} $name -> engine]} {
        error "macro outside an engine: $name"
    }
    if {[$master getName] eq $link_master} {
        set role link
    } elseif {[string match *phase* $name]} {
        set role phase
    } else {
        set role quality
    }
    set left $column_x($role)
    set bottom $row_y($engine)
    $inst setOrient $row_orient($engine)
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-8s engine %d at %.2f %.2f %s" $role $engine $left $bottom $row_orient($engine)]
    incr placed

    # Halo on the pin side, where the SRAM pins are reached, and the wells' clearance on the other three
    set right [expr {$left + [$master getWidth] / double($dbu)}]
    set top [expr {$bottom + $macro_height}]
    # The pin-side halo also covers the corners, where cells diagonal to the macro broke NW.b1
    if {$row_orient($engine) eq "MX"} {
        add_blockage [expr {$left - $well_halo}] $top [expr {$right + $well_halo}] [expr {$top + $pin_halo}] 0
        add_blockage [expr {$left - $well_halo}] [expr {$bottom - $well_halo}] [expr {$right + $well_halo}] $bottom 0
    } else {
        add_blockage [expr {$left - $well_halo}] [expr {$bottom - $pin_halo}] [expr {$right + $well_halo}] $bottom 0
        add_blockage [expr {$left - $well_halo}] $top [expr {$right + $well_halo}] [expr {$top + $well_halo}] 0
    }
    add_blockage [expr {$left - $well_halo}] $bottom $left $top 0
    add_blockage $right $bottom [expr {$right + $well_halo}] $top 0
}
if {$placed != 12} {
    error "placed $placed macros, expected 12"
}

# Channels between macros stay free for north-south wiring, so the placer only legalizes into them
foreach engine {0 1 2 3} {
    set bottom $row_y($engine)
    set top [expr {$bottom + $macro_height}]
    add_blockage [expr {$column_x(phase) + $phase_width + $well_halo}] $bottom [expr {$column_x(quality) - $well_halo}] $top 1
    add_blockage [expr {$column_x(quality) + $quality_width + $well_halo}] $bottom [expr {$column_x(link) - $well_halo}] $top 1
}

write_stage 2_3_macros
report_stage 2_3_macros
