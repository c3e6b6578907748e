# ECO patch on the released routed database: the changed registers' cones, placed among locked cells

source flow/common.tcl
source flow/eco_settings.tcl
set released $::env(RELEASED_DIR)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $released/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
wire_rc slow fast
layout_hook

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $build/eco/cones.tcl

# Released cells and their placement status
set released_status [dict create]
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "no master $name"
    }
    return $found
}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $found
}

proc iterm {inst pin} {
    set found [$inst findITerm $pin]
    if {$found eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    return $found
}

proc term_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Nets that the ECO rewires, to be routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc pin_net {inst_pin} {
    set slash [string last / $inst_pin]
    set term [iterm [inst [string range $inst_pin 0 [expr {$slash - 1}]]] [string range $inst_pin [expr {$slash + 1}] end]]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [new_net "$::eco_prefix\_pin_[regsub -all {[^A-Za-z0-9_]} $inst_pin _]"]
        $term connect $net
    }
    return $net
}

# An input port reaches the logic through its fixed port buffer
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend sinks $term
        }
    }
    if {[llength $sinks] == 1 && [[[lindex $sinks 0] getInst] isFixed]} {
        set buffer [[lindex $sinks 0] getInst]
        foreach term [$buffer getITerms] {
            if {[$term isOutputSignal]} {
                return [$term getNet]
            }
        }
    }
    return $net
}

# A released net that the ECO's cells read is tapped by a buffer of its own beside the net's driver, so that
# the released net gains one small load close by, whatever the ECO's cells and wires hang behind it. The
# read registers' pop paths run through such nets.
set isolation [dict create]
set isolation_buffers {}
proc isolated {net} {
    set name [$net getName]
    if {[dict exists $::isolation $name]} {
        return [dict get $::isolation $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "released net $name has no driver to tap"
    }
    set buffer_name "$::eco_prefix\_tap_[dict size $::isolation]"
    set buffer [odb::dbInst_create $::block [master $::tap_buffer] $buffer_name]
    set tapped [new_net "$buffer_name\_net"]
    [iterm $buffer A] connect $net
    touch $net
    [iterm $buffer X] connect $tapped
    lappend ::isolation_buffers [list $buffer [term_centre $driver]]
    dict set ::isolation $name $tapped
    return $tapped
}

proc reference_net {reference} {
    lassign $reference kind value
    switch $kind {
        net {return [new_net $value]}
        pin {
            set net [pin_net $value]
            set driver [inst [string range $value 0 [expr {[string last / $value] - 1}]]]
            if {[[$driver getMaster] isBlock] || [dict exists $::new_register_names [$driver getName]]} {
                return $net
            }
            return [isolated $net]
        }
        port {return [port_net $value]}
        released {
            set net [$::block findNet $value]
            if {$net eq "NULL"} {
                error "no net $value in the released layout"
            }
            return [isolated $net]
        }
    }
    error "unknown reference $reference"
}

proc connect {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    $term connect $net
    touch $net
}

# New registers, as scan flops with their sibling's clock, reset and scan enable
set new_registers {}
set new_register_names [dict create]
foreach entry $eco_registers {
    lassign $entry name synth_master state pin reference sibling
    if {$state ne "new"} {
        continue
    }
    # The layout keeps the brackets of a register's name escaped, as DEF writes them, or a reader of the
    # DEF takes them for a bus index
    set register [odb::dbInst_create $block [master $scan_flop] [string map {[ \\[ ] \\]} $name]]
    dict set new_register_names [$register getName] 1
    set twin [inst $sibling]
    foreach shared {CLK RESET_B SCE} {
        connect [iterm $register $shared] [[iterm $twin $shared] getNet]
    }
    lappend new_registers $register
}

# Cone cells
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name cell_master synth_name pins
    lappend new_cells [odb::dbInst_create $block [master $cell_master] $name]
}
foreach entry $eco_cells {
    lassign $entry name cell_master synth_name pins
    set cell [inst $name]
    foreach {pin reference} $pins {
        connect [iterm $cell $pin] [reference_net $reference]
    }
}

# Register inputs. The old next-state nets of released registers lose their sink.
set old_nets {}
foreach entry $eco_registers {
    lassign $entry name synth_master state pin reference sibling
    set term [iterm [inst $name] $pin]
    if {[$term getNet] ne "NULL"} {
        lappend old_nets [$term getNet]
    }
    connect $term [reference_net $reference]
}

# Dead logic: a released gate whose outputs reach nothing goes, and so on back through its inputs. An antenna
# diode is no load.
proc is_load {term} {
    expr {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne $::diode_cell}
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] eq "CORE" && ![$inst isFixed]
          && [$master findMTerm CLK] eq "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

set removed_cells {}
set removed_nets 0
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isSpecial]} {
        continue
    }
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[is_load $term]} {
            incr loads
        } elseif {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach driver $drivers {
        if {![is_logic $driver]} {
            continue
        }
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input [$term getNet]
                touch $input
                $term disconnect
                lappend queue [$input getName]
            }
        }
        lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
    }
    foreach term [$net getITerms] {
        set diode [$term getInst]
        lappend removed_cells "[$diode getName] [[$diode getMaster] getName]"
        odb::dbInst_destroy $diode
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
}
puts "eco patch: [llength $new_registers] new registers, [llength $new_cells] cone cells, [llength $removed_cells] released cells removed"

# Initial places. Each new cell moves to the weighted mean of the pins it connects to, released cells staying
# put, until the places settle. Nets with many pins (reset, scan enable, clock) do not pull.

set movable [concat $new_registers $new_cells]
set position [dict create]
foreach cell $movable {
    dict set position [$cell getName] {}
}
set anchored [dict create]
foreach entry $isolation_buffers {
    lassign $entry buffer place
    lappend movable $buffer
    dict set position [$buffer getName] $place
    dict set anchored [$buffer getName] $place
}
puts "eco patch: [llength $isolation_buffers] released nets tapped by a buffer"

# A new register that samples a macro pin stands next to that pin, as the released read registers do, and so
# do the cells between them. The place is beyond the pin halo, on the pin's side of the macro.
proc pin_side_place {term} {
    set macro [[$term getInst] getBBox]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set offset [expr {$::macro_pin_offset * $::dbu}]
    if {abs([$box yMax] - [$macro yMax]) < abs([$box yMin] - [$macro yMin])} {
        set y [expr {[$macro yMax] + $offset}]
    } else {
        set y [expr {[$macro yMin] - $offset}]
    }
    list $x $y
}
foreach register $new_registers {
    set cone {}
    set queue [list [[iterm $register D] getNet]]
    set macro_pin ""
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock]} {
            set macro_pin $driver
            continue
        }
        if {![dict exists $position [$cell getName]] || [$cell getName] in $cone} {
            continue
        }
        lappend cone [$cell getName]
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend queue [$term getNet]
            }
        }
    }
    if {$macro_pin eq ""} {
        continue
    }
    set place [pin_side_place $macro_pin]
    foreach name [concat [list [$register getName]] $cone] {
        # a cell shared with another register's cone keeps the first place
        if {![dict exists $anchored $name]} {
            dict set anchored $name $place
            dict set position $name $place
        }
    }
}
puts "eco patch: [dict size $anchored] cells placed at the macro pins they read"
for {set round 0} {$round < $relaxation_rounds} {incr round} {
    foreach cell $movable {
        if {[dict exists $anchored [$cell getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach term [$cell getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
                continue
            }
            set others [$net getITerms]
            if {[llength $others] > 12} {
                continue
            }
            foreach other $others {
                set other_inst [$other getInst]
                if {$other_inst eq $cell} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[dict exists $position $other_name]} {
                    set place [dict get $position $other_name]
                    if {$place eq {}} {
                        continue
                    }
                    set pull 1.0
                } else {
                    set place [term_centre $other]
                    set pull [expr {[[$other_inst getMaster] isBlock] ? $::macro_pin_weight : 1.0}]
                }
                set sum_x [expr {$sum_x + $pull * [lindex $place 0]}]
                set sum_y [expr {$sum_y + $pull * [lindex $place 1]}]
                set weight [expr {$weight + $pull}]
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                set weight [expr {$weight + 1.0}]
            }
        }
        if {$weight > 0} {
            dict set position [$cell getName] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
}
set core [$block getCoreArea]
foreach cell $movable {
    set place [dict get $position [$cell getName]]
    if {$place eq {}} {
        error "no place found for [$cell getName]: none of its nets reaches a placed cell"
    }
    lassign $place x y
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, int($x - $width / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, int($y - $height / 2)))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# Legal places among the released cells, which are locked and stay where they are
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
set wanted [dict create]
foreach cell $movable {
    dict set wanted [$cell getName] [$cell getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $released_status [$inst getName]]
    }
}
set displacement {}
foreach cell $movable {
    lassign [dict get $wanted [$cell getName]] x0 y0
    lassign [$cell getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    lappend displacement $distance
    if {$distance > 20.0} {
        puts [format "eco patch: %s (%s) placed %.1f um from %.1f %.1f" [$cell getName] [[$cell getMaster] getName] \
            $distance [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    }
}
set displacement [lsort -real $displacement]
puts [format "eco patch: legalized %d cells, displacement median %.1f um, largest %.1f um" [llength $displacement] \
    [lindex $displacement [expr {[llength $displacement] / 2}]] [lindex $displacement end]]

# Clock leaves. A new register takes the nearest leaf of its sibling's clock that has a free place.
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[iterm $inst A] getNet]
    }
}

proc sink_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A leaf is a net of the tree whose buffer drives registers alone, so that a new register sits as deep in
# the tree as the registers beside it
proc is_leaf {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ([$term getMTerm] eq "NULL" || [[$term getMTerm] getName] ne "CLK"
                                      || [[[$term getInst] getMaster] findMTerm SCD] eq "NULL")} {
            return 0
        }
    }
    return 1
}

set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![is_leaf $net]} {
        continue
    }
    dict lappend leaves [clock_root $net] $net
}
set moved_clocks 0
set new_leaves {}
foreach register $new_registers {
    set own [[iterm $register CLK] getNet]
    lassign [term_centre [iterm $register CLK]] x y
    lassign [term_centre [$own getFirstOutput]] own_x own_y
    if {[sink_count $own] <= $clock_leaf_fanout
        && (abs($own_x - $x) + abs($own_y - $y)) / double($dbu) <= $clock_leaf_reach} {
        continue
    }
    set best ""
    set best_distance Inf
    foreach leaf [dict get $leaves [clock_root $own]] {
        if {[sink_count $leaf] >= $clock_leaf_fanout} {
            continue
        }
        lassign [term_centre [$leaf getFirstOutput]] leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $clock_leaf_reach} {
        # A new leaf beside the register, as deep in the tree as its sibling's. We climb from the sibling's
        # leaf to the first net of the tree with a free place, and copy the buffers below it.
        set path {}
        set net $own
        while {1} {
            set buffer [[$net getFirstOutput] getInst]
            if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
                error "no net with a free place above the clock leaf of [$register getName]"
            }
            set path [linsert $path 0 $buffer]
            set parent [[iterm $buffer A] getNet]
            if {[sink_count $parent] < $clock_leaf_fanout} {
                break
            }
            set net $parent
        }
        set best $parent
        lassign [$register getLocation] x y
        foreach buffer $path {
            set name "$eco_prefix\_clkbuf_[llength $new_leaves]"
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            set below [new_net "$name\_net"]
            $below setSigType CLOCK
            connect [iterm $copy A] $best
            connect [iterm $copy X] $below
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            lappend new_leaves $copy
            set best $below
        }
        dict lappend leaves [clock_root $own] $best
        set best_distance 0.0
    }
    connect [iterm $register CLK] $best
    incr moved_clocks
}
puts "eco patch: $moved_clocks new registers moved to another clock leaf, [llength $new_leaves] new leaves"
if {[llength $new_leaves] > 0} {
    # the new leaf buffers find a legal place among the locked cells as the patch's cells did
    foreach inst [$block getInsts] {
        if {[dict exists $released_status [$inst getName]] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach cell $movable {
        $cell setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $released_status [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $released_status [$inst getName]]
        }
    }
    foreach cell $movable {
        $cell setPlacementStatus PLACED
    }
    set movable [concat $movable $new_leaves]
}

# Scan chains. Each new register goes into the link of the chain that it lengthens least, chains taking
# their share so that the lengths stay within one of each other.
set chains [dict create]
set stream [open $released/scan_chains.txt]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} {
        lassign $line chain index name
        dict lappend chains $chain $name
    }
}
close $stream
proc inst_centre {name} {
    set box [[inst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set core_chains {}
set total 0
dict for {chain members} $chains {
    set domain [clock_root [[iterm [inst [lindex $members 0]] CLK] getNet]]
    if {$domain eq "host_clk"} {
        continue
    }
    lappend core_chains $chain
    incr total [llength $members]
}
incr total [llength $new_registers]
set share [expr {$total / [llength $core_chains]}]
set extra [expr {$total % [llength $core_chains]}]
set room [dict create]
foreach chain [lsort -integer $core_chains] {
    set length [llength [dict get $chains $chain]]
    set target [expr {$share + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
        incr extra -1
    }
    dict set room $chain [expr {$target - $length}]
}
# Cost of each register in each chain's best link. A link between two registers of the new register's own
# clock gate comes first, so that the shift path stays inside one branch of the tree and its hold does not
# depend on the skew between branches.
set member_root [dict create]
foreach chain $core_chains {
    foreach name [dict get $chains $chain] {
        dict set member_root $name [clock_root [[iterm [inst $name] CLK] getNet]]
    }
}
proc chain_insertions {registers same_root} {
    set insertions {}
    foreach register $registers {
        lassign [inst_centre [$register getName]] x y
        set root [clock_root [[iterm $register CLK] getNet]]
        foreach chain $::core_chains {
            set members [dict get $::chains $chain]
            set best_cost Inf
            set best_link -1
            for {set i 0} {$i < [llength $members] - 1} {incr i} {
                if {$same_root && ([dict get $::member_root [lindex $members $i]] ne $root
                                   || [dict get $::member_root [lindex $members [expr {$i + 1}]]] ne $root)} {
                    continue
                }
                lassign [inst_centre [lindex $members $i]] ax ay
                lassign [inst_centre [lindex $members [expr {$i + 1}]]] bx by
                set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best_link $i
                }
            }
            if {$best_link >= 0} {
                lappend insertions [list $best_cost [$register getName] $chain $best_link]
            }
        }
    }
    return $insertions
}

# Links inside the register's own branch first; where the chains' shares leave a register without one, any
# link of a core_clk chain
set placed_in [dict create]
foreach same_root {1 0} {
    set left {}
    foreach register $new_registers {
        if {![dict exists $placed_in [$register getName]]} {
            lappend left $register
        }
    }
    foreach insertion [lsort -real -index 0 [chain_insertions $left $same_root]] {
        lassign $insertion cost name chain link
        if {[dict exists $placed_in $name] || [dict get $room $chain] <= 0} {
            continue
        }
        dict set placed_in $name [list $chain $link $cost]
        dict incr room $chain -1
    }
}
set across 0
dict for {name where} $placed_in {
    lassign $where chain link cost
    set members [dict get $chains $chain]
    if {[dict get $member_root [lindex $members $link]] ne [clock_root [[iterm [inst $name] CLK] getNet]]} {
        incr across
    }
}
puts "eco patch: $across new registers in a link outside their own clock branch"
# Registers that share a link go in along it, from the link's first register
set by_link [dict create]
dict for {name where} $placed_in {
    lassign $where chain link cost
    dict lappend by_link "$chain $link" $name
}
set scan_length 0.0
dict for {key names} $by_link {
    lassign $key chain link
    set members [dict get $chains $chain]
    set first [lindex $members $link]
    set next [lindex $members [expr {$link + 1}]]
    lassign [inst_centre $first] ax ay
    set ordered {}
    foreach name $names {
        lassign [inst_centre $name] x y
        lappend ordered [list [expr {abs($x - $ax) + abs($y - $ay)}] $name]
    }
    set ordered [lmap item [lsort -real -index 0 $ordered] {lindex $item 1}]
    set scan_in [iterm [inst $next] SCD]
    set from [$scan_in getNet]
    foreach name $ordered {
        set register [inst $name]
        connect [iterm $register SCD] $from
        set from [[iterm $register Q] getNet]
        if {$from eq "NULL"} {
            set from [new_net "$eco_prefix\_q_[regsub -all {[^A-Za-z0-9_]} $name _]"]
            [iterm $register Q] connect $from
        }
    }
    connect $scan_in $from
    dict set chains $chain [concat [lrange $members 0 $link] $ordered [lrange $members [expr {$link + 1}] end]]
}
set stream [open $build/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set index 0
    foreach name [dict get $chains $chain] {
        puts $stream "$chain $index [string map {\\ {}} $name]"
        incr index
    }
}
close $stream
foreach chain [lsort -integer [dict keys $chains]] {
    puts "eco patch: chain $chain holds [llength [dict get $chains $chain]] registers"
}
if {[dict size $placed_in] != [llength $new_registers]} {
    error "only [dict size $placed_in] of [llength $new_registers] new registers found a chain"
}

global_connect

# What the patch did
set stream [open $build/eco/removed_cells.txt w]
puts $stream [join [lsort $removed_cells] \n]
close $stream
set stream [open $build/eco/touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set stream [open $build/eco/new_cells.txt w]
foreach cell $movable {
    puts $stream "[$cell getName] [[$cell getMaster] getName] [lmap value [$cell getLocation] {expr {$value / double($dbu)}}]"
}
close $stream

check_placement -verbose
write_stage eco_1_patch

# Timing at placement: released wires as extracted for the release, new and touched nets estimated
estimate_parasitics -placement
report_stage eco_1_patch 1 [list new_registers [llength $new_registers] cone_cells [llength $new_cells] \
    removed_cells [llength $removed_cells] touched_nets [dict size $touched]]
set stream [open $build/eco_1_patch.rpt a]
puts $stream "new paths"
close $stream
set new_inputs [lmap register $new_registers {get_pins "[$register getName]/D"}]
set changed_inputs [lmap entry $eco_registers {get_pins "[lindex $entry 0]/D"}]
report_checks -path_delay max -to $changed_inputs -group_path_count 10 -format end >> $build/eco_1_patch.rpt
report_checks -path_delay min -to $changed_inputs -group_path_count 5 -format end >> $build/eco_1_patch.rpt
report_checks -path_delay max -to $new_inputs -fields {fanout cap slew} -digits 3 >> $build/eco_1_patch.rpt
report_checks -path_delay max -to $changed_inputs -fields {fanout cap slew} -digits 3 >> $build/eco_1_patch.rpt
