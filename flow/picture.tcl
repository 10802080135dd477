# layout picture from the DEF (the layout tool's database is not read here)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.12 $::env(PICTURE)
