# ============================================================================
# picture.tcl    Image of a saved layout stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env LAYOUT_STAGE place]
set image [setting_from_env LAYOUT_IMAGE [file join $layout_dir placed.png]]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def [file join $layout_dir $stage.def]

# The supply grid would hide the cells, so only the cells, macros, regions,
# pins and, for a routed stage, the signal wires are drawn. At 3.7 um a
# pixel a row of cells (3.78 um) stays one pixel high, below which the
# viewer leaves cells out, and the file stays under 300 kB.
set show_wires [expr {[setting_from_env LAYOUT_WIRES 0] ? "true" : "false"}]

save_image -resolution 3.7 \
    -display_option "Nets/Signal $show_wires" \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions true} \
    $image
