# Keep-out for the process monitor

source flow/common.tcl
open_stage 2_4_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left [expr {round(($die_width - $keepout_size) * $dbu)}]
set bottom [expr {round(($die_height - $keepout_size) * $dbu)}]
set right [expr {round($die_width * $dbu)}]
set top [expr {round($die_height * $dbu)}]

# No cells
odb::dbBlockage_create $block $left $bottom $right $top

# No wires from Metal1 to TopMetal1, supply straps included
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $left $bottom $right $top
}

# Rows end at the keep-out, so no rail runs into it. A rail is centred on its row's edge, so a row whose
# top lies within half a rail of the keep-out ends there too.
set rail_reach [expr {round($rail_width / 2.0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $rail_reach <= $bottom || [$box xMax] <= $left} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($left - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

write_stage 2_5_keepout
report_stage 2_5_keepout
