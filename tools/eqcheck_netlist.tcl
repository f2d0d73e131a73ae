set build_dir $::env(BUILD_DIR)
source [file join flow [file tail $build_dir] platform.tcl]
read_db $build_dir/3_place.odb

# scan outputs off, as in the reference
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# taps have no function
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/eqcheck/netlist/netlist.v
