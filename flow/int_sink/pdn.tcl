# Supplies. The partitions' own VDD pin is the switched rail, so their rule comes first.
set pipe_names [lmap inst [instances_of sink_pipe] {$inst getName}]
add_global_connection -net VDD_SW -inst_pattern "^([join $pipe_names |])\$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Top grid: rails and M5 to M7 straps on VDD and VSS for the top's own cells, which the
# blockages keep off the partitions. M7 straps stand 10.8 um apart, since M7 also carries the
# header buses of u_pipe2 and u_pipe3 over the upper partitions.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -nets {VDD VSS}

# M8 and M9 carry all three nets over the whole die, interleaved finely enough that every bump
# pad covers a strap of its own net on M9. The straps are as wide as the kit allows at the
# spacing of 1 um that it asks between wide straps (M8 at most 2 um), since the drop of all three
# rails is mostly on these two layers.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 9.6 -offset 1.0 -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid top -layer M9 -width 2.2 -spacing 1.0 -pitch 9.6 -offset 1.0 -nets {VDD VSS VDD_SW}

# V6 and V8 arrays get a cut pitch, since the default ones break the kit's rules at sign-off.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps over each one take VDD_SW and VSS from M8 down to its M6 pins. No other
# grid has VDD_SW below M8, so the switched rail comes down only over the partitions, and the
# top grid's VDD only outside them.
define_pdn_grid -name partitions -macro -cells sink_pipe -voltage_domains CORE -halo 0
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# memories: M4 pins under the top's M5 straps
define_pdn_grid -name memories -macro -cells {fakeram7_128x64 fakeregfile_128x64} -voltage_domains CORE -halo 1
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
