# ------------------------------------------------------------------------------
# jlte_tile_drive.sdc  Drivers and loads of the spine attach stage
# ------------------------------------------------------------------------------

# The timing views are written without this file: a driving cell on the clock
# port would be counted into every arc of the views.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
