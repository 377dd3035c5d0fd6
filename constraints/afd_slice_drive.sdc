# PORT DRIVERS AND LOADS
# Kept apart from the mode files, because the block's timing views are written without them.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
