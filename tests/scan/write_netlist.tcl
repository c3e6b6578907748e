# Verilog netlist of a placed or routed DEF, for gate-level simulation

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

write_verilog $::env(NETLIST_FILE)
