# ------------------------------------------------------------------------------
# pin_order.tcl  North-edge pin order of the tile, west to east
# ------------------------------------------------------------------------------
# The spine attach stage is laid out in the same order, so the tile and
# every attach stage read this one list. Bits of a bus run from bit 0 in
# the west. Rows are port and width.

set tile_pin_order {
    clk            1
    rst_n          1
    tile_id        3
    cfg_valid      1
    cfg_all        1
    cfg_tile       3
    cfg_addr      12
    cfg_data      32
    freq_valid     1
    freq_ready     1
    freq_data    128
    frsp_valid     1
    frsp_ready     1
    frsp_data     72
    drn_req        1
    drn_index      6
    drn_valid      1
    drn_data      32
    sts_busy       1
    sts_forbidden  1
    sts_dropped    1
    sts_iteration 16
    scan_en        1
    test_mode      1
    scan_in        8
    scan_out       8
}

# The order as port bits, such as cfg_data[0]; a port of width 1 has no index.
proc tile_pin_bits {} {
    set bits {}
    foreach {port width} $::tile_pin_order {
        if {$width == 1} {
            lappend bits $port
            continue
        }
        for {set i 0} {$i < $width} {incr i} {
            lappend bits "$port\[$i\]"
        }
    }
    return $bits
}
