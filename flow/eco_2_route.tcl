# ECO routing: repair of the patch's nets, then incremental routing, then repair rounds on extracted wires.
# Released cells keep their size and place throughout: repair may only size the patch's cells and add
# buffers.

source flow/common.tcl
source flow/eco_settings.tcl
open_stage_corners eco_1_patch
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $routing_layers 0]-[lindex $routing_layers end]
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

proc read_names {file} {
    set names [dict create]
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        # names keep their escapes, so the line is split, not read as a list
        set name [lindex [split [string trim $line] " "] 0]
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $stream
    return $names
}
set patch_cells [read_names $build/eco/new_cells.txt]
set touched_nets [read_names $build/eco/touched_nets.txt]

# Released cells: not to be sized, moved or removed by repair, and locked while new cells are legalized. Repair
# also leaves the clock tree and every cell in place, so that only the patch's cells and new buffers change.
set released_status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set released_status [$inst getName] [$inst getPlacementStatus]
    }
}
# The router's own repair options for an ECO, where it has any
set repair_options {}
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source $::env(ECO_HOOK)
    set repair_options $eco_repair_options
}

proc lock_released {} {
    foreach name [dict keys $::released_status] {
        set inst [$::block findInst $name]
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_released {} {
    dict for {name status} $::released_status {
        [$::block findInst $name] setPlacementStatus $status
    }
}

proc legalize {} {
    lock_released
    detailed_placement
    unlock_released
    check_placement -verbose
}

# Each cell's master and place, to find what repair changed
proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# Wires of every net on a cell that is new, moved or resized since the snapshot are removed, so that they
# are routed again
proc unroute_changed {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
    }
    return $count
}

# The router shifts cells beside a new pin by a site where that eases its access, so released cells are
# locked while it runs.
proc route_incremental {drc_report} {
    global_route -end_incremental -allow_congestion
    lock_released
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer [lindex $::routing_layers 0] -top_routing_layer [lindex $::routing_layers end] \
        -droute_end_iter 64 -verbose 1
    unlock_released
    filler_placement $::fill_cells
    global_connect
}

# Round 0: the patch's nets are routed as placed
remove_fillers
global_route -start_incremental
# The patch rewired these nets in its own session, so each is taken apart at one pin and joined again here,
# where the router sees it change. Their old wires go.
set rerouted 0
dict for {name value} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set term [lindex [$net getITerms] 0]
    if {$term ne ""} {
        $term disconnect
        $term connect $net
    }
    incr rerouted
}
route_incremental $build/eco_2_route_drc.rpt
puts "eco route round 0: $rerouted nets routed again"
set_dont_touch [get_cells *]
foreach name [dict keys $patch_cells] {
    # the taps on released nets stay, or repair would hang the ECO's loads back on those nets
    if {![string match "${eco_prefix}_tap_*" $name]} {
        [$block findInst $name] setDoNotTouch 0
    }
}

# Rounds on extracted wires, until setup and hold are met
set rounds 0
for {set round 1} {$round <= $eco_patch_rounds} {incr round} {
    extracted_parasitics eco_2_route_round$round {slow fast}
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco route round %d: extracted setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {$setup >= 0.0 && $hold >= 0.0} {
        break
    }
    report_check_types -max_slew -max_capacitance -max_fanout
    set before [snapshot]
    remove_fillers
    global_route -start_incremental
    # repair makes room for its buffers by shifting neighbours, so released cells stay locked through it
    lock_released
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_options
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
    unlock_released
    legalize
    set changed [unroute_changed $before]
    route_incremental $build/eco_2_route_drc.rpt
    puts "eco route round $round: $changed nets routed again"
    incr rerouted $changed
    incr rounds
}

set antennas [check_antennas -report_file $build/eco_2_route_antenna.rpt]
write_stage eco_2_route
extracted_parasitics eco_2_route {slow fast}
report_stage eco_2_route 1 [list drc_markers [marker_count $build/eco_2_route_drc.rpt] antenna_violations $antennas \
    rerouted_nets $rerouted repair_rounds $rounds]
