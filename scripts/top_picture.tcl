# picture of the placed top from its DEF: macros, cells and the M6 band blockages, without the grid
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} $::env(PICTURE)
