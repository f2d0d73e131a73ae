# Release 2.1 of the top: the spare islands of flow/int_sink_r21/spares.cfg go into the placed top
# (section Spare cells of the plan), in the always-on area beside the top's own registers, after
# the scan chains are stitched and before the clock tree.
set flow_dir [file join [file dirname [info script]] .. int_sink]
set r21_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/../common/spares.tcl

read_db $build_dir/3_1_place.odb

# the configuration decoder's arbiter, held through global placement, is free again for the clock
# tree and the repairs
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
set count [insert_spares $flow_dir/../common/spare_kinds.cfg $r21_dir/spares.cfg $build_dir/spares.txt]
puts "spares: $count cells in islands"

# every spare on the always-on supply
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "POWER" && [[$iterm getNet] getName] ne "VDD"} {
                error "spares: [$inst getName] is not on VDD"
            }
        }
    }
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
