# Metal-only change on a copy of the spare-cell level's routed database
#
# The rehearsal takes spares into use without changing the function: an inverter pair on one slack-rich
# net of the front end, of each engine and of the output mux, and one spare flip-flop made ready, its clock
# on a leaf of its engine and its clear on that engine's reset, output open. No cell is added, moved or
# resized, so only Metal1 to Metal5 and their vias change.

source flow/common.tcl
open_stage_corners 6_final

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set minimum_slack 1.0
set spare_leaf_pins 7
set leaf_reach 80.0

extracted_parasitics metal_eco_before {slow fast}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_slack {iterm delay} {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
        return -Inf
    }
    set slack [get_property $pin slack_$delay]
    return [expr {$slack eq "" || $slack eq "INF" ? Inf : $slack}]
}

# Spare clusters with both inverters still tied, and the spare flip-flops
set free_pairs {}
set spare_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_inv0$} $name -> cluster]} {
        set other [$block findInst spare_${cluster}_inv1]
        set inputs [list [$inst findITerm A] [$other findITerm A]]
        if {[string match spare_*_tie* [[[lindex $inputs 0] getNet] getName]]
                && [string match spare_*_tie* [[[lindex $inputs 1] getNet] getName]]} {
            lappend free_pairs [list $inst $other {*}[centre $inst]]
        }
    } elseif {[regexp {^spare_\d+_flop$} $name]} {
        lappend spare_flops $inst
    }
}

# Net of each unit: the output of one of its registers, at a functional load with slack to spare
set units {
    front_end {^u_front_end\.}
    engine0 {^gen_engine\\?\[0\\?\]\.}
    engine1 {^gen_engine\\?\[1\\?\]\.}
    engine2 {^gen_engine\\?\[2\\?\]\.}
    engine3 {^gen_engine\\?\[3\\?\]\.}
    output_mux {^u_output_mux\.}
}
set chosen [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match spare_* [$inst getName]]} {
        continue
    }
    set unit ""
    foreach {name pattern} $units {
        if {![dict exists $chosen $name] && [regexp $pattern [$inst getName]]} {
            set unit $name
        }
    }
    if {$unit eq ""} {
        continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    foreach load [$net getITerms] {
        set pin [[$load getMTerm] getName]
        if {![$load isInputSignal] || $pin in {SCD SCE CLK RESET_B} || [[[$load getInst] getMaster] isBlock]} {
            continue
        }
        if {[pin_slack $load max] < $minimum_slack} {
            continue
        }
        set place [centre [$load getInst]]
        set best ""
        foreach pair $free_pairs {
            if {$best eq "" || [distance [lrange $pair 2 3] $place] < [distance [lrange $best 2 3] $place]} {
                set best $pair
            }
        }
        if {$best eq "" || [distance [lrange $best 2 3] $place] > 150.0} {
            continue
        }
        dict set chosen $unit [list $net $load $best]
        set index [lsearch -exact $free_pairs $best]
        set free_pairs [lreplace $free_pairs $index $index]
        break
    }
}
foreach {name pattern} $units {
    if {![dict exists $chosen $name]} {
        error "no net of $name with $minimum_slack ns of setup slack and a spare pair within 150 um"
    }
}

# Every touched net loses its wiring and is routed again
global_route -start_incremental
set touched {}
set record [open $build/metal_eco_changes.txt w]

# Inverter pairs: driver, first inverter, second inverter, load
dict for {unit choice} $chosen {
    lassign $choice net load pair
    lassign $pair first second
    set setup [pin_slack $load max]
    foreach inverter [list $first $second] {
        set tie_net [[$inverter findITerm A] getNet]
        lappend touched [$tie_net getName]
        $tie_net setDoNotTouch 0
        $inverter setDoNotTouch 0
        [$inverter findITerm A] disconnect
    }
    set middle [odb::dbNet_create $block [$first getName]_net]
    set tail [odb::dbNet_create $block [$second getName]_net]
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $tail
    $load disconnect
    $load connect $tail
    lappend touched [$net getName] [$middle getName] [$tail getName]
    puts $record [format "%s: inverter pair %s, %s on %s before %s (%.0f um away, setup slack %.2f ns)" \
        $unit [$first getName] [$second getName] [$net getName] [$load getName] \
        [distance [centre $first] [centre [$load getInst]]] $setup]
}

# Spare flip-flop beside engine 0: clock from a leaf of engine 0 with room, clear from that leaf's
# registers' reset net
set ready ""
foreach flop $spare_flops {
    set place [centre $flop]
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp {^gen_engine\\?\[0\\?\]\.} [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set reset [$inst findITerm RESET_B]
        if {$clock eq "NULL" || $reset eq "NULL" || [distance [centre $inst] $place] > $leaf_reach} {
            continue
        }
        set leaf [$clock getNet]
        set reset_net [$reset getNet]
        if {[llength [$leaf getITerms]] > $spare_leaf_pins || [llength [$reset_net getITerms]] > $spare_leaf_pins} {
            continue
        }
        if {$best eq "" || [distance [centre $inst] $place] < [distance [centre $best] $place]} {
            set best $inst
        }
    }
    if {$best ne ""} {
        set ready [list $flop $best]
        break
    }
}
if {$ready eq ""} {
    error "no spare flip-flop with an engine 0 leaf and reset net of at most $spare_leaf_pins pins within $leaf_reach um"
}
lassign $ready flop neighbour
set leaf [[$neighbour findITerm CLK] getNet]
set reset_net [[$neighbour findITerm RESET_B] getNet]
$flop setDoNotTouch 0
foreach pin {CLK RESET_B} {
    set tie_net [[$flop findITerm $pin] getNet]
    lappend touched [$tie_net getName]
    $tie_net setDoNotTouch 0
    [$flop findITerm $pin] disconnect
}
[$flop findITerm CLK] connect $leaf
[$flop findITerm RESET_B] connect $reset_net
lappend touched [$leaf getName] [$reset_net getName]
puts $record [format "flip-flop %s: clock from leaf %s, clear from %s, beside %s (%.0f um), D tied, Q open, on no scan chain" \
    [$flop getName] [$leaf getName] [$reset_net getName] [$neighbour getName] \
    [distance [centre $flop] [centre $neighbour]]]

set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $record "nets routed again: [llength $touched]"
close $record
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/metal_eco_drc.rpt \
    -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers end] \
    -droute_end_iter 64 -verbose 1

check_placement -verbose
set antennas [check_antennas -report_file $build/metal_eco_antenna.rpt]
write_db $build/metal_eco.odb
write_def $build/metal_eco.def
write_verilog $build/metal_eco.v

extracted_parasitics metal_eco {slow fast}
report_stage metal_eco 1 [list drc_markers [marker_count $build/metal_eco_drc.rpt] antenna_violations $antennas \
    nets_routed [llength $touched] setup_before_ns [format %.3f $setup_before] hold_before_ns [format %.3f $hold_before]]
