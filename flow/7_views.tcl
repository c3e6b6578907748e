# Hand-off views of the final database

source flow/common.tcl
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set mode_name [file rootname [file tail $sdc_file]]

# Netlists and abstract, in a session without timing
if {$view eq "layout"} {
    read_db $build/6_final.odb

    # Cells with supply pins alone (fill, decap) are left out of the logical netlist
    set supply_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
            if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
                lappend supply_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $supply_only $views/puu.v
    write_verilog -include_pwr_gnd $views/puu_power.v

    # The keep-out's routing blockages would close the corner for the chip's process monitor. Each is
    # replaced, on its own layer, by a blockage over the rest of the outline, so that the abstract obstructs
    # the block everywhere but in the keep-out. The database is not written back.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
            error "routing blockage at [$box xMin] [$box yMin] is not the keep-out at the north-east corner"
        }
        set layer [$box getTechLayer]
        set keepout_left [$box xMin]
        set keepout_bottom [$box yMin]
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $keepout_bottom
        odb::dbObstruction_create $block $layer [$die xMin] $keepout_bottom $keepout_left [$die yMax]
    }
    write_abstract_lef $views/puu.lef
    exit
}

# Constraints of one mode as the flow reads them, both corners loaded
# The driving cells are written with the slow library's name, which a session at another corner lacks, so the
# name is taken out and the cell is found in whichever library is loaded.
if {$view eq "sdc"} {
    open_stage_corners 6_final
    write_sdc $views/$mode_name.sdc
    set stream [open $views/$mode_name.sdc]
    set text [read $stream]
    close $stream
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set stream [open $views/$mode_name.sdc w]
    puts -nonewline $stream $text
    close $stream
    exit
}

# Timing model of one mode at one corner
# Each corner has a session of its own, because with both loaded the fast model takes some of the slow
# corner's figures, its minimum period among them. The model is written from a copy of the constraints
# without set_driving_cell, so that no arc counts the board's driver.
set corner $::env(VIEW_CORNER)
set model_sdc $build/7_views_sdc
file mkdir $model_sdc
foreach file [glob [file dirname $sdc_file]/*.sdc] {
    set source [open $file]
    set copy [open $model_sdc/[file tail $file] w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
}

# The layout is timed at the slow and fast corners only. The typical model takes the kit's typical views and
# the extraction itself, which the slow and fast parasitics scale by their capacitance factors.
set typical_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib]
set spef [expr {$corner eq "typical" ? "$build/6_final.spef" : "$build/6_final_$corner.spef"}]

define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $model_sdc/[file tail $sdc_file]
read_spef -corner $corner $spef

report_checks -path_delay max -corner $corner -format end
report_checks -path_delay min -corner $corner -format end
write_timing_model -corner $corner -library_name ${mode_name}_$corner $views/${mode_name}_$corner.lib
