# Placement picture from the DEF

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 2 $::env(IMAGE_FILE)
