# Scan stitching

source flow/common.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock source of a register, back through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Scan flops by clock domain
set domain_flops [dict create core_clk {} host_clk {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domain_flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend domain_flops $clock $inst
}

# A synchronizer's first stage always shifts into its own second stage, so that no chain ends on it and its
# output reaches no other register.
set follower [dict create]
set followers [dict create]
foreach clock {core_clk host_clk} {
    foreach inst [dict get $domain_flops $clock] {
        if {![regexp {\.(sync|reset)_first\$} [$inst getName]]} {
            continue
        }
        set second ""
        foreach sink [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$sink getMTerm] getName] eq "D" && [regexp {_second\$} [[$sink getInst] getName]]} {
                set second [$sink getInst]
            }
        }
        if {$second eq ""} {
            error "no second stage behind [$inst getName]"
        }
        dict set follower $inst $second
        dict set followers $second 1
    }
}

# Chain members, one node for each synchronizer pair
proc chain_nodes {flops} {
    set nodes {}
    foreach inst $flops {
        if {![dict exists $::followers $inst]} {
            lappend nodes [list $inst {*}[centre $inst]]
        }
    }
    return $nodes
}

proc node_size {node} {
    expr {[dict exists $::follower [lindex $node 0]] ? 2 : 1}
}

# Chain order: nearest neighbour, starting next to the chain's scan input. A grid of bins keeps the search local.
set bin_size 40.0
proc nearest_order {nodes start} {
    set bins [dict create]
    foreach node $nodes {
        lassign $node inst x y
        dict lappend bins [expr {int($x / $::bin_size)}],[expr {int($y / $::bin_size)}] $node
    }
    set order {}
    lassign $start x y
    set left [llength $nodes]
    while {$left > 0} {
        set column [expr {int($x / $::bin_size)}]
        set row [expr {int($y / $::bin_size)}]
        set best ""
        set best_distance Inf
        for {set ring 0} {$ring < 200} {incr ring} {
            if {$best ne "" && ($ring - 1) * $::bin_size > $best_distance} {
                break
            }
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins $i,$j]} {
                        continue
                    }
                    foreach node [dict get $bins $i,$j] {
                        set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
                        if {$distance < $best_distance} {
                            set best $node
                            set best_distance $distance
                            set best_bin $i,$j
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            error "nearest_order: no node left within reach"
        }
        set members [dict get $bins $best_bin]
        dict set bins $best_bin [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
        lappend order [lindex $best 0]
        if {[dict exists $::follower [lindex $best 0]]} {
            lappend order [dict get $::follower [lindex $best 0]]
        }
        lassign [lrange $best 1 2] x y
        incr left -1
    }
    return $order
}

# Core chains: regions of equal flop count, cut from a south-to-north sweep of the die in rows of
# alternating direction, so that each chain keeps to one band of the floorplan
set core_chains 7
set sweep_row 20.0
set nodes [chain_nodes [dict get $domain_flops core_clk]]
set strips [dict create]
foreach node [lsort -real -index 1 $nodes] {
    dict lappend strips [expr {int([lindex $node 2] / $sweep_row)}] $node
}
set sweep {}
foreach strip [lsort -integer [dict keys $strips]] {
    set members [dict get $strips $strip]
    if {$strip % 2} {
        set members [lreverse $members]
    }
    lappend sweep {*}$members
}
set core_count 0
foreach node $sweep {
    incr core_count [node_size $node]
}
set regions {}
set region {}
set filled 0
set chain 0
foreach node $sweep {
    lappend region $node
    incr filled [node_size $node]
    if {$chain < $core_chains - 1 && $filled >= ($chain + 1) * $core_count / double($core_chains)} {
        lappend regions $region
        set region {}
        incr chain
    }
}
lappend regions $region

# Host chain
lappend regions [chain_nodes [dict get $domain_flops host_clk]]

# Stitching
set chain_lengths {}
set listing [open $build/scan_chains.txt w]
set chain 0
foreach region $regions {
    set order [nearest_order $region [pin_location "scan_in\[$chain\]"]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set span 0.0
    set longest 0.0
    lassign [pin_location "scan_in\[$chain\]"] x y
    foreach inst $order {
        lassign [centre $inst] next_x next_y
        set hop [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set span [expr {$span + $hop}]
        set longest [expr {max($longest, $hop)}]
        lassign [list $next_x $next_y] x y
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $listing "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
    if {[regexp {\.(sync|reset)_first\$} [[lindex $order end] getName]]} {
        error "chain $chain ends on a synchronizer's first stage"
    }

    # The netlist ties scan_out low through a buffer. That buffer now carries the chain's last flop to the pin.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    if {$buffer_input eq "NULL"} {
        error "scan_out\[$chain\] is driven by [$buffer getName], not a buffer"
    }
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    lassign [pin_location "scan_out\[$chain\]"] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y + 5.0) * $dbu)}]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    lappend chain_lengths [list [llength $order] $span $longest]
    puts [format "chain %d: %d flops, %.0f um from scan_in, longest hop %.0f um" $chain [llength $order] $span $longest]
    puts [format "chain %d: %d flops, first %s, last %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $listing

# Every scan flop is on exactly one chain
set chained [llength [split [string trim [read [set file [open $build/scan_chains.txt]]]] \n]]
close $file
set flops [expr {[llength [dict get $domain_flops core_clk]] + [llength [dict get $domain_flops host_clk]]}]
if {$chained != $flops} {
    error "$chained flops on chains, $flops scan flops"
}

write_stage 3_2_scan_stitch
report_stage 3_2_scan_stitch

set report [open $build/3_2_scan_stitch.rpt a]
set chain 0
foreach length $chain_lengths {
    puts $report [format "scan_chain_%d flops %d length_um %.0f longest_hop_um %.0f" $chain {*}$length]
    incr chain
}
close $report
