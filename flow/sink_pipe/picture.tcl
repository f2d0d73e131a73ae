set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# cells, signal wires and the banks; the supply grid and fill would hide them
save_image -width 500 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE)
