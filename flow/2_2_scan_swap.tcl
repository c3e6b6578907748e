# Scan flop swap

source flow/common.tcl
open_stage 2_1_floorplan

# Every register becomes a scan flop before the power grid exists. The scan flop has two more pins, so
# each flop is rebuilt under its own name with the same connections.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D Q CLK RESET_B} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    set output [dict get $nets Q]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_q"]
        [$flop findITerm Q] connect $output
    }
    # Until the chains are stitched, each flop shifts in its own output
    [$flop findITerm SCD] connect $output
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# Registers left without a scan input
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] eq "NULL" && [$master getName] ne "sg13g2_slgcp_1"} {
        puts "not a scan flop: [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain} {
    error "$plain registers have no scan flop"
}

write_stage 2_2_scan_swap
report_stage 2_2_scan_swap
