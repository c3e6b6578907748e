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

# Clock gates that synthesis added on register banks come with their test pin tied low. In shift every
# gate must pass the clock, so that pin joins scan_en, as it does on the gates of the RTL.
set joined 0
foreach inst [$block getInsts] {
    set test_pin [$inst findITerm SCE]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$test_pin getNet] eq $scan_enable} {
        continue
    }
    set tie_net [$test_pin getNet]
    set driver [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
        error "clock gate [$inst getName] has its test pin on [expr {$tie_net eq "NULL" ? "no net" : [$tie_net getName]}], neither scan_en nor a tie-low cell"
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
    }
    incr joined
}
puts "clock gates joined to scan_en: $joined"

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
