# layout picture from the DEF (the layout tool's database is not read here)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/*  false} $::env(PICTURE)
