# Options of the router's own for the hold repair of release 2.0's top: aim at the hold margin,
# and pad no end that already meets it.
set ::hold_repair_options {-hold_missed_only -hold_beyond 0}
