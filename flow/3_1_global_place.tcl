# Global placement

source flow/common.tcl
open_stage 2_7_pdn
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro rows and the east column, from the placed SRAMs
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    regexp {gen_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine
    set box [$inst getBBox]
    set row_bottom($engine) [$box yMin]
    set row_top($engine) [$box yMax]
    if {![info exists east_column] || [$box xMax] > $east_column} {
        set east_column [$box xMax]
    }
}

# Unit of each cell
# Flat synthesis keeps module names on registers only, so every other cell takes the unit of the nearest
# named cell, found breadth first over nets of up to unit_net_pins pins. Wider nets (resets, enables,
# selects) would pull whole units into one.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^gen_engine\[(\d)\]\.u_engine\.unload_(data|valid|last|error)\M} $name -> engine]} {
        return [expr {$engine < 2 ? "unload_a" : "unload_b"}]
    }
    if {[regexp {^gen_engine\[(\d)\]\.} $name -> engine]} {
        return [expr {$engine < 2 ? "band_a" : "band_b"}]
    }
    if {[regexp {^gen_engine_reset\[(\d)\]\.} $name -> engine]} {
        return [expr {$engine < 2 ? "band_a" : "band_b"}]
    }
    if {[regexp {^u_(dispatch|output)_reset\.} $name]} {
        return east_middle
    }
    if {[string match u_front_end.* $name]} {
        return front_end
    }
    # The four reset synchronizers sit beside the reset pins, in the corner east of engine 0's row. Each
    # unit's own release register then carries the reset across the die on a full clock period.
    if {[regexp {^u_(core_reset|host_reset|core_reset_in_host|host_reset_in_core)\.} $name]} {
        return reset_corner
    }
    if {[regexp {^u_(dispatch|output_mux)\.} $name]} {
        return east_middle
    }
    if {[regexp {^u_(fifo|host_stream|core_reset_in_host|host_reset)} $name]} {
        return east_north
    }
    return ""
}

set unit_net_pins 12
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [unit_of [$inst getName]]
    if {$name ne "" && ![[$inst getMaster] isBlock]} {
        dict set unit $inst $name
        if {![string match unload_* $name]} {
            lappend queue $inst
        }
    }
}

# Output mux cone
# The unload mux in front of the output registers carries no module name, and the search below split it
# between the two bands, whose nets then crossed both middle macro rows through the link channels. The
# whole cone, back to the registers that feed it, goes to the east column.
set cone {}
foreach inst [$block getInsts] {
    if {[string match u_output_mux.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend cone $inst
    }
}
for {set head 0} {$head < [llength $cone]} {incr head} {
    foreach iterm [[lindex $cone $head] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set next [$driver getInst]
        set master [$next getMaster]
        if {[dict exists $unit $next] || [$master isBlock] || [$master isSequential]} {
            continue
        }
        dict set unit $next east_middle
        lappend cone $next
        lappend queue $next
    }
}
puts "output mux cone: [llength $cone] cells"
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set name [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > $unit_net_pins} {
            continue
        }
        foreach other $iterms {
            set next [$other getInst]
            if {![dict exists $unit $next] && ![[$next getMaster] isBlock]} {
                dict set unit $next $name
                lappend queue $next
            }
        }
    }
}

# A few cells sit only on wide nets, and take the unit of any neighbour
foreach inst [$block getInsts] {
    if {[dict exists $unit $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict set unit $inst front_end
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $unit [$other getInst]] && [$other getInst] ne $inst} {
                dict set unit $inst [dict get $unit [$other getInst]]
                break
            }
        }
    }
}

# Regions
# Engines 0 and 1 go to band A and engines 2 and 3 to band B, each band with the east column beside it.
# Dispatch and output mux sit in the east column between them, level with the engines' middle, and the
# FIFO and host logic in its north end, which reaches 300 um west into the front end. The front end lies
# north of engine 3's row, so that nothing but the east column's buses crosses a macro row. The placer
# spreads a region over the bounding box of its boxes, so each region is one rectangle, and the macro
# rows and their channels lie outside all of them. The placer closes a region to every cell outside its
# group, so cells added later join a region before each legalization. The engines' unload registers sit
# in a strip at the east end of their band, next to the output mux, so that the long wires are on the
# register inputs and the mux sees short ones.
set east_reach [expr {$east_column - round(300.0 * $dbu)}]
set unload_left [expr {[$core xMax] - round($unload_width * $dbu)}]
set regions [dict create \
    band_a [list [$core xMin] $row_top(0) $unload_left $row_bottom(1)] \
    unload_a [list $unload_left $row_top(0) [$core xMax] $row_bottom(1)] \
    band_b [list [$core xMin] $row_top(2) $unload_left $row_bottom(3)] \
    unload_b [list $unload_left $row_top(2) [$core xMax] $row_bottom(3)] \
    east_middle [list $east_column $row_bottom(1) [$core xMax] $row_top(2)] \
    east_north [list $east_reach $row_bottom(3) [$core xMax] [$core yMax]] \
    reset_corner [list $east_column [$core yMin] [$core xMax] $row_top(0)] \
    front_end [list [$core xMin] $row_top(3) $east_reach [$core yMax]]]
dict for {name box} $regions {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    dict set group $name [odb::dbGroup_create $region $name]
}
set members [dict create]
dict for {inst name} $unit {
    [dict get $group $name] addInst $inst
    dict incr members $name
}
dict for {name count} $members {
    puts "region $name: $count cells"
}

# Buffers from the placer's own repair would join no region, so the netlist is left to the resize stage.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
write_stage 3_1_global_place
report_stage 3_1_global_place 1
