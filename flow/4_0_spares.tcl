# Spare cells

source flow/common.tcl
open_stage 3_3_resize

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Region boxes, for the cells that resizing added outside every group
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc region_at {x y} {
    foreach box $::region_boxes {
        lassign $box name left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return $name
        }
    }
    return none
}

# Functional cells, by position and region
set cells_file $build/3_4_spares_cells.txt
set stream [open $cells_file w]
set functional 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group [$inst getGroup]
    set region [expr {$group ne "NULL" ? [$group getName] : [region_at $x $y]}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $stream [format "%.3f %.3f %s %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region $area]
    incr functional
}
close $stream
puts "functional cells: $functional"

# Cluster sites
set sites_file $build/3_4_spares_sites.txt
exec python3 flow/spare_sites.py $cells_file $sites_file --reach $spare_reach --flop-reach $spare_flop_reach \
    --cells-per-cluster $spare_cells_per_cluster --max-density $spare_max_density >@ stdout

# Row orientation by row bottom
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height getDY]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Clusters
# A cluster's cells go side by side in rows of about spare_row_width from its site, and detailed placement
# legalizes them with the rest. Every input is tied low, at most spare_tie_fanout to a tie cell, and the
# outputs stay open. Spares, ties and tie nets are dont_touch, so that repair leaves them alone.
set stream [open $sites_file]
set sites [split [string trim [read $stream]] \n]
close $stream
set row_width [expr {round($spare_row_width * $dbu)}]
set cluster 0
set spare_count 0
set flop_count 0
set tie_count 0
foreach site $sites {
    lassign $site site_x site_y region with_flop
    set prefix [format "spare_%03d" $cluster]
    set members [list {*}$spare_logic diode $spare_diode]
    if {$with_flop} {
        lappend members flop $spare_flop
        incr flop_count
    }
    set inputs 0
    foreach {kind cell} $members {
        foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                incr inputs
            }
        }
    }
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        lappend members tie$tie $spare_tie
    }

    set width 0
    foreach {kind cell} $members {
        incr width [[[ord::get_db] findMaster $cell] getWidth]
    }
    set rows [expr {int(ceil(double($width) / $dbu / $spare_row_width))}]
    set left [expr {round(($site_x - $spare_row_width / 2.0) * $dbu)}]
    set x $left
    set y [expr {[$core yMin] + ((round($site_y * $dbu) - [$core yMin]) / $row_height - $rows / 2) * $row_height}]
    set tie_nets {}
    set pending {}
    set cluster_insts {}
    foreach {kind cell} $members {
        set master [[ord::get_db] findMaster $cell]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {$x - $left + [$master getWidth] > $row_width} {
            set x $left
            set y [expr {$y + $row_height}]
        }
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        $inst setLocation $x $y
        if {[dict exists $row_orient $y]} {
            $inst setOrient [dict get $row_orient $y]
        }
        $inst setPlacementStatus PLACED
        lappend cluster_insts $inst
        set x [expr {$x + [$master getWidth]}]
        if {[string match tie* $kind]} {
            set net [odb::dbNet_create $block ${prefix}_$kind]
            [$inst findITerm L_LO] connect $net
            lappend tie_nets $net
            incr tie_count
            continue
        }
        incr spare_count
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                lappend pending $iterm
            }
        }
    }

    # Inputs to the ties, in order
    set index 0
    foreach iterm $pending {
        $iterm connect [lindex $tie_nets [expr {$index / $spare_tie_fanout}]]
        incr index
    }
    foreach inst $cluster_insts {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    incr cluster
}
global_connect
puts "spares: $cluster clusters, $spare_count spare cells ($flop_count flip-flops), $tie_count tie cells"

write_stage 3_4_spares
report_stage 3_4_spares 0 [dict create spare_clusters $cluster spare_cells $spare_count spare_flops $flop_count \
    spare_ties $tie_count]
