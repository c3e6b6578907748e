# Shared by the layout stages

source flow/settings.tcl
set build $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
# Runs of both revisions side by side take fewer threads each
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

# Settings that belong to one router rather than to OpenROAD stand in a hook of the tool set
proc layout_hook {} {
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
        source $::env(LAYOUT_HOOK)
    }
}

# The database that a stage opens is the one that make names as its input, which differs from the
# stage's usual one where a level has a stage of its own in the chain (the spare cells)
proc stage_source {name} {
    if {[info exists ::env(STAGE_SOURCE)] && $::env(STAGE_SOURCE) ne ""} {
        return $::env(STAGE_SOURCE)
    }
    return $name
}

proc open_stage {name} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $::build/[stage_source $name].odb
    read_sdc $::sdc_file
    wire_rc slow
    layout_hook
}

# Both corners, for the stages behind the clock tree. The SDC then times ports from the tree's mean arrival.
proc open_stage_corners {name} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::build/[stage_source $name].odb
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    wire_rc slow fast
    layout_hook
}

# Wire estimates: the platform's layer figures, with the capacitance of each corner and the cut resistance
# that sign-off extracts with
proc wire_rc {args} {
    set stream [open $::rc_script]
    set lines [split [read $stream] \n]
    close $stream
    foreach corner $args {
        set scale [dict get $::corner_capacitance $corner]
        set corner_option [expr {[llength $args] > 1 ? [list -corner $corner] : {}}]
        foreach line $lines {
            if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
                set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}] {*}$corner_option
            } elseif {[regexp {^\s*set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
                set_wire_rc $kind -resistance $r -capacitance [expr {$c * $scale}] {*}$corner_option
            }
        }
        dict for {layer ohms} $::cut_resistance {
            if {$layer ne "Cont"} {
                set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] {*}$corner_option
            }
        }
    }
}

# Extracted parasitics as sign-off reads them: one extraction with the cut resistances set, and a SPEF for
# each corner whose capacitance unit carries the corner's factor
proc extracted_parasitics {name corners} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rcx_rules
    set spef $::build/$name.spef
    write_spef $spef
    foreach corner $corners {
        set scale [dict get $::corner_capacitance $corner]
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $::build/${name}_$corner.spef
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $::build/${name}_$corner.spef}]} {
            error "no capacitance unit line in $spef"
        }
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Markers in a congestion or DRC report of the router, none if it wrote no report
proc marker_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set stream [open $file]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}

# Short report: area without fill and, once cells are placed, timing at every loaded corner. Extra figures
# come as a dict.
proc report_stage {name {timing 0} {figures {}}} {
    set report $::build/$name.rpt
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set stdcell_area 0.0
    set macro_area 0.0
    set fill_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            incr fill_cells
        } else {
            set stdcell_area [expr {$stdcell_area + $area}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box getDX] * [$box getDY] / 1e6}]
    }
    set file [open $report w]
    puts $file "stage $name"
    puts $file [format "instances %d" [llength [$block getInsts]]]
    puts $file [format "cells_without_fill %d" [expr {[llength [$block getInsts]] - $fill_cells}]]
    puts $file [format "core_area_um2 %.0f" [expr {[$core dx] * [$core dy] / 1e6}]]
    puts $file [format "macro_area_um2 %.0f" $macro_area]
    puts $file [format "row_area_um2 %.0f" $row_area]
    puts $file [format "stdcell_area_um2 %.0f" $stdcell_area]
    puts $file [format "utilization_pct %.1f" [expr {100.0 * $stdcell_area / $row_area}]]
    dict for {key value} $figures {
        puts $file "$key $value"
    }
    if {$timing} {
        puts $file [format "worst_slack_ns %.3f" [sta::worst_slack -max]]
        puts $file [format "tns_ns %.3f" [sta::total_negative_slack -max]]
        puts $file [format "worst_hold_slack_ns %.3f" [sta::worst_slack -min]]
    }
    close $file
    if {$timing} {
        report_checks -path_delay max -group_path_count 10 -format end >> $report
        report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $report
    }
}

# Cells added by buffering, repair or the clock tree join no group, or their driver's, and the placer keeps
# them out of every other region. Before each legalization, every such cell and every buffer or inverter
# joins the region under it, or the nearest one if it landed in a channel or halo.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$boxes eq {}} {
        return
    }
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set group [$inst getGroup]
        if {$group ne "NULL" && ![regexp {^sg13g2_(buf|inv|dlygate|antenna)} [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance Inf
        foreach box $boxes {
            lassign $box candidate left bottom right top
            set dx [expr {max(0, max($left - $x, $x - $right))}]
            set dy [expr {max(0, max($bottom - $y, $y - $top))}]
            if {$dx + $dy < $best_distance} {
                set best $candidate
                set best_distance [expr {$dx + $dy}]
            }
        }
        if {$group eq $best} {
            continue
        }
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        $best addInst $inst
        incr joined
    }
    puts "join_regions: $joined cells moved to the region under them"
}
