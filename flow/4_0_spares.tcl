# Spare cells

source flow/common.tcl
open_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Functional cells, by position
set cells_file $build/4_0_spares_cells.txt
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
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $stream [format "%.3f %.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $area]
    incr functional
}
close $stream
puts "functional cells: $functional"

# Free row area, every 10 um along each row, outside the hard placement blockages. The macro gaps are soft
# blockages, which repair and the tree still fill.
set row_file $build/4_0_spares_rows.txt
set stream [open $row_file w]
set step [expr {round(10.0 * $dbu)}]
set blocked {}
set blockage_file $build/4_0_spares_blockages.txt
set blockage_stream [open $blockage_file w]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $blockage_stream [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $blockage_stream
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set spans {}
    foreach area $blocked {
        lassign $area left bottom right top
        if {$y >= $bottom && $y <= $top} {
            lappend spans [list $left $right]
        }
    }
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        set free 1
        foreach span $spans {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            puts $stream [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
close $stream

# Cluster sites
set sites_file $build/4_0_spares_sites.txt
exec python3 flow/spare_sites.py $cells_file $row_file $blockage_file $sites_file --reach $spare_reach \
    --flop-reach $spare_flop_reach --max-density $spare_max_density >@ stdout

# Row orientation by row bottom
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] getDY]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_width [expr {round($spare_row_width * $dbu)}]

# One cluster at a site
# Its cells go side by side in rows of about spare_row_width centred on the site, and detailed placement
# legalizes them with the rest. Every input is tied low, at most spare_tie_fanout to a tie cell, and the
# outputs stay open. Spares, ties and tie nets are dont_touch, so that repair leaves them alone.
proc add_cluster {cluster site_x site_y with_flop} {
    global block dbu core row_height site_width row_width row_orient spare_row_width
    global spare_logic spare_diode spare_flop spare_tie spare_tie_fanout spare_count flop_count tie_count
    set prefix [format "spare_%03d" $cluster]
    set members [list {*}$spare_logic diode $spare_diode]
    if {$with_flop} {
        lappend members flop $spare_flop
        incr flop_count
    }
    set inputs 0
    set width 0
    foreach {kind cell} $members {
        set master [[ord::get_db] findMaster $cell]
        incr width [$master getWidth]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                incr inputs
            }
        }
    }
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        lappend members tie$tie $spare_tie
        incr width [[[ord::get_db] findMaster $spare_tie] getWidth]
    }

    set rows [expr {int(ceil(double($width) / $dbu / $spare_row_width))}]
    set left [expr {round(($site_x - $spare_row_width / 2.0) * $dbu)}]
    set x $left
    set row [expr {(round($site_y * $dbu) - [$core yMin]) / $row_height - $rows / 2}]
    set last_row [expr {([$core yMax] - [$core yMin]) / $row_height - $rows}]
    set y [expr {[$core yMin] + max(0, min($row, $last_row)) * $row_height}]
    set tie_nets {}
    set pending {}
    set insts {}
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
        lappend insts $inst
        set x [expr {$x + [$master getWidth]}]
        if {[string match tie* $kind]} {
            set net [odb::dbNet_create $block ${prefix}_${kind}_low]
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

    set index 0
    foreach iterm $pending {
        $iterm connect [lindex $tie_nets [expr {$index / $spare_tie_fanout}]]
        incr index
    }
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
}

proc read_sites {file} {
    set stream [open $file]
    set sites [split [string trim [read $stream]] \n]
    close $stream
    return $sites
}

set cluster 0
set spare_count 0
set flop_count 0
set tie_count 0
foreach site [read_sites $sites_file] {
    lassign $site site_x site_y with_flop
    add_cluster $cluster $site_x $site_y $with_flop
    incr cluster
}

# Legalized positions against the limits
# Legalization moves a cluster's cells by 20 um on average and by more than 40 um in crowded spots, so the
# spares are placed, measured from every cell and point of the rows, and clusters are added where a spare
# of some kind lies beyond spare_placed_limits, in up to spare_rounds rounds.
for {set round 1} {$round <= $spare_rounds} {incr round} {
    detailed_placement
    set placed_file $build/4_0_spares_placed.txt
    set stream [open $placed_file w]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind]} {
            set box [$inst getBBox]
            puts $stream [format "%.3f %.3f %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $kind]
        }
    }
    close $stream
    set more_file $build/4_0_spares_more$round.txt
    exec python3 flow/spare_sites.py $cells_file $row_file $blockage_file $more_file --reach $spare_reach \
        --flop-reach $spare_flop_reach --max-density $spare_max_density --placed $placed_file --limits {*}$spare_placed_limits >@ stdout
    set more [read_sites $more_file]
    if {[llength $more] == 0} {
        break
    }
    foreach site $more {
        lassign $site site_x site_y with_flop
        add_cluster $cluster $site_x $site_y $with_flop
        incr cluster
    }
}
if {[llength $more] > 0} {
    error "spares still beyond spare_placed_limits after $spare_rounds rounds"
}
check_placement -verbose
global_connect
puts "spares: $cluster clusters, $spare_count spare cells ($flop_count flip-flops), $tie_count tie cells"

estimate_parasitics -placement
write_stage 4_0_spares
report_stage 4_0_spares 1 [dict create spare_clusters $cluster spare_cells $spare_count spare_flops $flop_count \
    spare_ties $tie_count]
