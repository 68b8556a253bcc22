# ------------------------------------------------------------------------------
# top_image.tcl  Picture of the placed or routed top from its DEF
# ------------------------------------------------------------------------------
# Run by OpenROAD with IMAGE_LEFS, IMAGE_DEF and IMAGE_PNG set, under an
# offscreen display. IMAGE_ROUTED set to 1 draws the signal wires.
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# A placed top shows its cells and macros with the supply wires of M7 to M9
# only, so that the spine's cells stay visible under the mesh. A routed top
# shows the signal wires without the supply grid. Taps and fill are left out.
set options {}
if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED) eq "1"} {
    lappend options -display_option {Nets/Power false}
    lappend options -display_option {Nets/Ground false}
} else {
    foreach layer {M1 M2 M3 M4 M5 M6} {
        lappend options -display_option [list Layers/$layer false]
    }
}
lappend options -display_option {Instances/Physical/* false}

# IMAGE_WIDTH in pixels gives a small picture; without it, 4 pixels a um.
if {[info exists ::env(IMAGE_WIDTH)]} {
    lappend options -width $::env(IMAGE_WIDTH)
} else {
    lappend options -resolution 0.25
}
save_image {*}$options $::env(IMAGE_PNG)
