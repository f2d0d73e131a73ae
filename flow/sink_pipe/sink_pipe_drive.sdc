# Kept apart from the modes' files because the timing views of the partition are written without
# it: write_timing_model would count the driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
