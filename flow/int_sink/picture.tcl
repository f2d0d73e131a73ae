set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$memory.lef
}
read_lef $::env(PIPE_LEF)
read_def $::env(PICTURE_DEF)

# cells, signal wires, memories and partitions; the supply grid and fill would hide them
save_image -width 700 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE)
