# Parasitics of a routed top for the flow's last repairs, by OpenROAD's extractor from the DEF,
# as sign-off extracts them. The router's own extraction read long wires on one layer and the
# clock's top levels faster than sign-off does (up to 30 ps on a path, 8 ps on the top's mean
# clock arrival at the fast corner, trials t19 and t23).
#   EXTRACT_DEF, EXTRACT_SPEF, EXTRACT_LEFS, EXTRACT_RULES, EXTRACT_CUTS (layer ohms ...)
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
