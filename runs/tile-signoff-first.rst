First sign-off of the routed tile
=================================

The routed tile (``7_final.def``, ``jlte_tile.gds``) was first run through
the timing checks alone, then through one whole sign-off run on 8 cores,
which took 25 minutes.

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=0.943 setup_slack_ns=0.048586 hold_slack_ns=0.005562

The whole run failed:

::

   SIGNOFF FAIL jlte_tile (not signed off): 19 passed; failed: bench, coverage,
   mutants, gatesim, structure, power, ir, record

.. table:: Checks of the whole run

   ============================  ======  ==========================================
   Check                         Result  Cause
   ============================  ======  ==========================================
   timing, clocks, electrical    pass    setup +48.6 ps, hold +5.6 ps
   placement, grid, routing      pass    no router marker, no open or short
   drc, lvs                      pass    deck on 36 of 78 windows
   equiv, rtl, crossings         pass    scan enable held at 0
   structure                     fail    38 constant outputs, 32 unread inputs
   bench, coverage, mutants      fail    the top's testbench fails every run
   gatesim                       fail    as bench, and checks before reset
   power, ir                     error   the workload run fails
   record                        error   no row in the figures file yet
   ============================  ======  ==========================================

The flow's own figures agreed with sign-off: +40.7 ps of setup and +6.3 ps
of hold at the final stage, against +48.6 ps and +5.6 ps.

The structure faults are ports that the formats fix: request bits [15:10]
and [103:72] are zero, and response bits [47:16] (data bits [39:8]) are not
read by the tile. They are now listed with that reason, and the structure
check passes. The figures file was then written by a run of the timing,
structure, placement and routing checks with ``--record``.

Every run of the testbench, which tests the tile where it stands in the
top, stops at the AXI master's check in the first 50 ns and then at the
watchdog, so the bench, coverage, mutant, power and drop checks could not
judge the tile. From random start states the fabric model also judges
requests in the first nanosecond, before reset has acted. These faults lie
in the testbench and the top, and are listed in the pending file. The tile's
static drop is therefore unmeasured; its feed points are set at the
crossings of the top's M7 straps (every 10.8 um) over its M6 straps.

Second whole run
----------------

After the larger hold margin (see the run on the hold margin) and with the
testbench and top moved on, the whole run was repeated on the rebuilt tile:

::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  bench        11 of 14 items passed
   FAIL  power        3 of 4 items passed
   FAIL  ir           2 of 3 items passed
   SIGNOFF FAIL jlte_tile (not signed off): 20 passed; failed: power, ir,
   record; open: bench, coverage, mutants, gatesim

Power and drop now ran on the virus workload and met their limits; they
failed only on the pending rows written for them while they could not run,
which were then removed. The figures file lacked the testbench, power and
constraint figures, which a run with ``--record`` of those checks added.

.. table:: Sign-off figures of the second run

   ========================  =======================================
   Figure                    Value
   ========================  =======================================
   Setup / hold slack        +50.9 ps / +8.7 ps
   Power, virus, SS          2.67 mW (clock 1.42 mW)
   Static drop VDD / VSS     0.22% / 0.28% (limit 0.5%), 156 feeds
   Worst drop                1.74 mV at a clock leaf buffer (12.2, 17.8)
   Cell area                 4,453.0 um2
   Wire length               133,553 um
   Iteration interval        25 cycles
   ========================  =======================================

At that run three testbench runs still failed (``histogram`` at the
watchdog, ``reset_core`` on its own reset coverage, ``reset_all`` on a
dropped-response count one too high). With the testbench moved on again,
a later run of the function checks alone passed every testbench run and
coverage, and left two misses, which stand in the pending file:

::

   FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
   OPEN  gatesim      0 of 22 items passed
         ERROR 2000 fabric: channel 0 tag ff: tag reissued while its response is outstanding
         ERROR 3491000: TILE_DROP[1] = 0, expected 2 (test=reset_axi)

The gate-level misses are the same on the synthesized netlist as on the
final one, so their cause lies before the layout: from the all-ones start
the fabric model judges a request 2 ns in, before the pipelined reset has
reached the tile.
