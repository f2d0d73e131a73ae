set platform_dir $::env(PLATFORM_DIR)

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef

# slow corner, memories last
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# Flops that have no scan twin are barred, so every register can take a scan flop after the
# floorplan. Scan flops come in only by that swap. The fractional sizes are the kit's usual
# ban for pin access.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7*
    SDF*_ASAP7*
    ICGx2*_ASAP7* ICGx3*_ASAP7* ICGx4*_ASAP7* ICGx5*_ASAP7* ICGx6*_ASAP7* ICGx8*_ASAP7*
}
set_dont_use $dont_use_cells
