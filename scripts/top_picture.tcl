# picture of the placed top from its DEF: macros, cells, the M6 band blockages and the M7 to M9 grid
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -resolution 0.5 $::env(PICTURE)
