# Port slacks of the routed block itself, with sign-off's parasitics and constraints, for the inputs that
# sign-off's own report hides behind a worse path into the same register

set libraries $::env(LIBRARIES)
set netlist $::env(NETLIST)
set parasitics $::env(PARASITICS)
set constraints $::env(MODE_SDC)
set result $::env(RESULT)
sta::set_thread_count 2

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design puu
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /
set ::clock_tree_built 1
# The constraints are sign-off's own of this corner, which it writes with loads in fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $constraints

# Worst setup and hold slack of every port
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set stream [open $result w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set endpoint [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths $endpoint $port -path_delay $side -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        puts $stream [join [list $name $direction $check [format %.4f [get_property [lindex $paths 0] slack]]] \t]
    }
}
close $stream
