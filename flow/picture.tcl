# Picture of a stage from its DEF, drawn offscreen

set pdk $::env(PDK_ROOT)/sky130A
read_lef $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $pdk/libs.ref/sky130_sram_macros/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

set view placement
if {[info exists ::env(PICTURE_VIEW)]} { set view $::env(PICTURE_VIEW) }
set options {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}

# Cells are too small to draw at this scale. The placement is shown as a
# density map on a 50 um grid, which keeps the file small, and the routing
# by its top layer alone, since the lower ones fill every pixel.
if {$view eq "routing"} {
    foreach layer {li1 met1 met2 met3} {
        lappend options -display_option [list Layers/$layer false]
    }
} else {
    gui::set_heatmap Placement GridX 50
    gui::set_heatmap Placement GridY 50
    gui::set_heatmap Placement rebuild
    lappend options -display_option {{Nets/Signal} false} -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 600 {*}$options $::env(PICTURE_PNG)
