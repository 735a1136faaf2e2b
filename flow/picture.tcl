# Picture of a stage from its DEF, drawn offscreen

set pdk $::env(PDK_ROOT)/sky130A
read_lef $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $pdk/libs.ref/sky130_sram_macros/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# Cells are too small to draw at this scale, so the picture shows their
# density as a heat map, with the power grid left out.
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_PNG)
