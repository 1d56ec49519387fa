# Picture of a placed design from its DEF

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Cells and macros only: no supply nets, taps or names.
# Cells show only at four times the final width, so the image is scaled down afterwards.
set hidden {
  "Nets/Power" "Nets/Ground" "Instances/Physical/*" "Misc/Instances/Names"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 3200 {*}$options [file normalize $::env(PICTURE_PNG)]
