# words: top, build folder, constraints, sources
lassign $argv top build_dir sdc
set sources [lrange $argv 3 end]
set flow_dir [file join flow $top]

set_thread_count 6
source [file join $flow_dir platform.tcl]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers pair by name and polarity with the RTL's, for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates on register enables
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# modules kept apart, so that the cell report counts each of them
if {[info exists ::env(UNITS)] && $::env(UNITS) ne ""} {
    set_keep_hierarchy -across $::env(UNITS)
}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

file mkdir $build_dir/synth_hints
synthesize -stages $build_dir/synth_hints

# reports
report_results > $build_dir/synth_results.txt
report_cell_usage > $build_dir/synth_cells.txt
report_estimate -path_count 4 > $build_dir/synth_estimate.txt
report_checks -path_count 20 > $build_dir/synth_paths.txt
write_register_record $build_dir/synth_registers.tsv

write_hints $build_dir/synth_hints
write_netlist -flat -paths $build_dir/1_synth.v
