# The flow's power estimate of a stage at the typical corner, on the activity of a simulated run

source flow/common.tcl
set stage $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set saif_file $::env(SAIF_FILE)
set saif_scope $::env(SAIF_SCOPE)
set report_file $::env(REPORT_FILE)
set table_file $::env(TABLE_FILE)

# The SAIF must be there before anything is read, since an empty one would leave every pin at the default
if {![file exists $saif_file] || [file size $saif_file] == 0} {
    error "no activity: $saif_file is missing or empty"
}

# Typical corner, 1.20 V and 25 C
# The SRAMs are read from a copy of their Liberty whose read arc is combinational from the read enable.
# OpenSTA starts its activity walk at ports and flop outputs and never reaches the data outputs of a
# rising_edge arc without a flop group, so the 704 read data nets and the 1,700 pins behind them would keep
# no activity at all, SAIF or not. A combinational arc from the clock would put them on the clock network.
define_corners typical
dict set corner_capacitance typical 1.0
read_liberty -corner typical $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach memory {256x64 256x48} {
    set stream [open $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_typ_1p20V_25C.lib]
    set text [read $stream]
    close $stream
    set arcs [regsub -all {related_pin\s*:\s*"A_CLK"\s*;\s*timing_type\s*:\s*rising_edge\s*;} $text \
        {related_pin : "A_REN" ; timing_type : combinational ;} text]
    if {$arcs != 1} {
        error "SRAM $memory: $arcs read arcs found in its typical Liberty, expected 1"
    }
    set copy $build/sram_${memory}_typ_power.lib
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty -corner typical $copy
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# From the clock tree on, the clocks are propagated through the tree
set clock_tree_built [expr {![string match {[123]_*} $stage]}]
read_sdc $sdc_file
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Wires: extracted once the stage is routed, else estimated from placement
set block [ord::get_db_block]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets > 0} {
    set parasitics "extracted from $routed_nets routed nets"
    extracted_parasitics ${stage}_$activity typical
    file delete $build/${stage}_$activity.spef $build/${stage}_${activity}_typical.spef
} else {
    set parasitics "estimated from placement"
    wire_rc typical
    estimate_parasitics -placement
}

read_saif -scope $saif_scope $saif_file

# Before the clock tree one net carries each clock to every sink, and its slew of about 20 ns holds the
# clock pins' activity far below the clock's. Every clock pin gets the sink slew that the final revision's
# tree has after repair at this corner instead (median 0.050 ns, 90% under 0.055 ns). The tree's own
# buffers are then missing from the estimate.
if {!$clock_tree_built} {
    set clock_pins {}
    foreach inst [get_cells *] {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[sta::is_clock $pin]} {
                lappend clock_pins $pin
            }
        }
    }
    set_assigned_transition 0.05 $clock_pins
}

# Annotation
# Every pin of a flop, a clock gate, a clock buffer or an SRAM must have its activity from the SAIF, and so
# must 95% of all pins. On the clock tree ahead of the gates OpenSTA takes the clock's own activity in place
# of the SAIF's, which is the same, and those pins count as annotated.
set checked {}
foreach inst [all_registers -cells] {
    dict set checked [get_full_name $inst] 1
}
set pins 0
set annotated 0
set from_clock 0
set checked_pins 0
set checked_annotated 0
set missing {}
foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq ""} {
        continue
    }
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set must [expr {[dict exists $checked [get_full_name $inst]] || [get_property $cell is_memory]
        || ($outputs ne "" && [sta::is_clock [lindex $outputs 0]])}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        set origin [lindex [get_property $pin activity] 2]
        set from_saif [expr {$origin in {saif clock}}]
        incr from_clock [expr {$origin eq "clock"}]
        incr pins
        incr annotated $from_saif
        if {$must} {
            incr checked_pins
            incr checked_annotated $from_saif
        }
        if {!$from_saif && [llength $missing] < 20} {
            lappend missing [get_full_name $pin]
        }
    }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
set annotation [format "%d of %d pins (%.2f%%, %d of them on the clock tree with the clock's activity),\
 %d of %d pins of flops, clock cells and SRAMs" \
    $annotated $pins $share $from_clock $checked_annotated $checked_pins]
puts "annotated from the SAIF: $annotation"
if {$share < 95.0 || $checked_annotated < $checked_pins || $checked_pins == 0} {
    if {$missing ne ""} {
        puts "first pins without activity from the SAIF:\n[join $missing \n]"
    }
    error "activity annotation under the limit: $annotation"
}

# Totals and groups
package require json
with_output_to_variable json {report_power -format json -digits 6}
set power [json::json2dict $json]
set stream [open $report_file.new w]
puts $stream "power estimate of the flow, not sign-off's"
puts $stream "stage $stage"
puts $stream "activity $activity"
puts $stream "def $::env(DEF_FILE)"
puts $stream "saif $saif_file"
puts $stream "corner typical 1.20 V 25 C"
puts $stream "parasitics $parasitics"
puts $stream "annotated $annotation"
foreach {key group part} {
    power_mw Total total
    internal_power_mw Total internal
    switching_power_mw Total switching
    leakage_power_mw Total leakage
    sequential_power_mw Sequential total
    combinational_power_mw Combinational total
    clock_power_mw Clock total
    macro_power_mw Macro total
} {
    puts $stream [format "%s %.3f" $key [expr {1000.0 * [dict get $power $group $part]}]]
}
puts $stream ""
with_output_to_variable table {report_power -digits 4}
puts $stream $table
close $stream

# Power of each instance
set stream [open $table_file.new w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq ""} {
        continue
    }
    set figures [lmap value [sta::instance_power $inst [sta::cmd_scene]] {format %.4e $value}]
    puts $stream [join [list [string map {\\ {}} [get_full_name $inst]] [get_name $cell] {*}$figures] \t]
}
close $stream

# Both files appear together, once everything has passed
file rename -force $table_file.new $table_file
file rename -force $report_file.new $report_file
