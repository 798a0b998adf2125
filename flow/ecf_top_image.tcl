foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply mesh on M5 to M9 would hide the strips, so it is left out.
set options {}
foreach layer {M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $::env(IMAGE_FILE)
