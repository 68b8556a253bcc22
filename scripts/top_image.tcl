# ------------------------------------------------------------------------------
# top_image.tcl  Picture of the placed top from its DEF
# ------------------------------------------------------------------------------
# Run by OpenROAD with IMAGE_LEFS, IMAGE_DEF and IMAGE_PNG set, under an
# offscreen display.
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros, with the supply wires of M7 to M9 only, so that the
# spine's cells stay visible under the mesh; taps are left out.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/* false}

save_image -resolution 0.25 {*}$options $::env(IMAGE_PNG)
