# Power grid

source flow/common.tcl
open_stage 2_6_taps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and top straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid core_grid -layers [list Metal1 $top_strap_layer]

# SRAMs: their Metal4 supply pins run north-south, so Metal5 stripes cross them and reach the top straps
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $macro_strap_layer $top_strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_7_pdn
report_stage 2_7_pdn
