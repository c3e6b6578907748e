# Placement density map from the DEF

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# 40 um bins, without figures
gui::set_heatmap Placement ShowNumbers 0
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
gui::set_heatmap Placement rebuild
save_image -resolution 4 -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_FILE)
