set platform_dir $::env(PLATFORM_DIR)

# technology, cells and memories
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$memory.lef
}

# slow corner, memories last
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}
foreach memory {fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# same bans as the partition, so that every register can take a scan flop
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7*
    SDF*_ASAP7*
    ICGx2*_ASAP7* ICGx3*_ASAP7* ICGx4*_ASAP7* ICGx5*_ASAP7* ICGx6*_ASAP7* ICGx8*_ASAP7*
}
