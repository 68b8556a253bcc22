Tile placement at 32 CAM entries
================================

The tile at 32 entries was placed through global placement, scan
stitching, port buffering, design repair and detailed placement, and timed
at the slow corner with ideal clocks, 5% derates and 28 ps of setup
uncertainty.

.. table:: Placed tile

   ==========================  ===================
   Figure                      Value
   ==========================  ===================
   Die                         131.274 x 59.670 um
   Aspect                      2.2000
   Utilization                 58.35%
   Cells placed                22,837
   Flops (all scan)            7,734
   Scan chains                 8 of 966 to 967
   SLVT share                  0%
   Setup WNS / TNS             +80.2 ps / 0 ps
   Hold WNS                    +21.3 ps
   Global placement overflow   0.099
   ==========================  ===================

The latest paths are listed below.

::

   rst_n (input, 330 ps) -> u_cam.bin[*]                          +80 ps
   g_thread[2].u_sequencer.u_lfsr.state[0] -> u_fabric_port.request_address[*]
   u_cam.bin[*] -> u_bin_counters.count[*]

The reset input fans out to about 7,700 flops behind the port budget of
330 ps and is buffered by repair; the request address path holds the skew
compare, the arbiter and the 48-bit address add. Both meet the clock with
margin at placement. The clock tree, routing and the fast corner were not
run yet, so hold and the final setup slack are open.

The equivalence check proved the placed netlist equal to the RTL with
scan enable held low.
