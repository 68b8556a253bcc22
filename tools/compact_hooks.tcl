# ------------------------------------------------------------------------------
# compact_hooks.tcl  Router settings of the compact top beyond OpenROAD's
# ------------------------------------------------------------------------------
# The compact top's floorplan calls these procedures by name, so that the
# router's own commands stay in this folder. Settings made here are kept in
# the database, and the release top's stage scripts, which the compact top
# runs from placement on, follow them.

# Repair without the cures of nets that neighbouring wires may disturb:
# resets, inputs of blocks and wires over hardened blocks. No sign-off check
# times such coupling, and with the fabric channels over the tiles these
# cures put about 6,300 buffers into the compact top at placement.
proc skip_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# Every port keeps a buffer of its own, as sign-off asks. Without the noise
# cures the repair takes out the buffers of ports whose nets it finds need
# none, which left tap_tdi and trst_n unbuffered.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}
