Top functional ECO of release 1.1
=================================

``make eco-top`` synthesized the patched top RTL with the tile a black box,
computed the patch, ran ``flow/jlte_top/eco.tcl`` on the top's routed
release database with the ECO tile's timing views, and ran the top's own
final stage and the GDS merge with the ECO tile's GDS and abstract. The
results are under ``build/jlte_top_stop``. The top's release stages were
not redone.

1. Patch
--------

The patch script found 61 endpoints with a changed function and six new
registers. Three points of change explain 60 of them, and the last,
``u_regs.access_error``, gets its new cone (RUN_MODE now answers OKAY):

::

   eco_patch: endpoints changed  61
   eco_patch: points of change   3, explaining 60 endpoints
   eco_patch: point _09849_ takes _09864_, 58 endpoints
   eco_patch: point _12897_ takes _12955_, 1 endpoints
   eco_patch: point _11655_ takes _11709_, 1 endpoints
   eco_patch: registers new      6
   eco_patch: cells to add       40
   eco_patch: cells dead         7

The point that explains 58 endpoints is the valid term of the run word. It
feeds the broadcast register, its clock gate's enable and the handshake of
feedback's BIAS word. The other two are the read data bits 0 and 25 of
``u_regs``.

2. Cause and fix of the first run
---------------------------------

The first run of the top took its patch from nets anywhere in the release,
and a net downstream of the run word point served as a source of the new
logic that drives that point. The layout closed timing, but sign-off found
four combinational loops and 57 registers that differed from the patched
netlist:

::

   FAIL  equiv        5 of 7 items passed, 124 s
           fail registers: 57 of 6896 registers' next states differ from the synthesised netlist:
           u_broadcast.cfg_addr[0], u_broadcast.cfg_addr[10], ...
           fail loops: only in the final netlist: the loop through _09849_, the loop through net13176, ...

The fan-out of every point of change is now kept out of the patch's
sources. The patch grew from 38 to 40 cells, and the second run passed
equivalence and the RTL check.

3. Layout
---------

The ECO placed the 40 cells and one shared buffer in free sites with every
release cell locked, clocked the four new registers of run control from the
core clock's leaf nets and the two of ``u_regs`` from the leaf nets of the
AXI clock's register group, and rerouted the touched nets. Repair added 22
buffers in its first round and none in its second:

::

   eco: u_regs.stop_on_forbidden$_DFFE_PP_ clocked from clknet_leaf_8__08661_, 0.7 um away
   eco: u_regs.forbidden_stop$_DFFE_PP_ clocked from clknet_leaf_16__08661_, 1.2 um away
   eco: repair round 1 added 22 cells
   eco: repair round 2 added 0 cells
   eco: 41 patch cells, 22 repair cells, 7 cells removed, 149 nets rerouted
   eco: 0 violations

The timing of the final stage before and after the ECO is given in the
following table.

.. table:: Top final stage, release 1.0 and the ECO

   ============================  ===========  ===========
   Figure                        Release      ECO
   ============================  ===========  ===========
   Setup WNS, SS (ps)            +18.3        +18.3
   Hold WNS, SS (ps)             +4.4         +4.4
   Setup WNS, FF (ps)            +243.2       +243.1
   Hold WNS, FF (ps)             +4.1         +4.1
   Router violations             0            0
   Cells placed                  34,173       34,229
   Cell area (um2)               4,982.8      4,988.7
   ============================  ===========  ===========

4. Sign-off
-----------

The checks of the ECO configuration were run on the final layout of the
second run:

::

   signoff run signoff/jlte_top_stop.toml --only frozen,equiv,rtl,slack,electrical,routing \
       -j 4 --out build/signoff/top_stop.eco2
   FAIL  frozen       3 of 4 items passed, 112 s
           fail placement: 7 changes: _23362_ (removed), _25159_ (removed), _25160_ (removed),
           _26401_ (removed), _26402_ (removed) and 2 more
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  rtl          6 of 6 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 377 s
   PASS  slack        63 of 63 items passed, 379 s
   PASS  routing      6 of 6 items passed, 444 s
   figures: setup_slack_ns=0.025866 hold_slack_ns=0.003842

Setup and hold slack equal those of the release sign-off. The frozen check
reads ``cells_added`` 63, ``cells_removed`` 7, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 157, inside the plan's goals of 300
and 600. Its one failure is the seven removed cells, which the
configuration does not yet except.

5. Scan
-------

The six new registers are plain flip-flops outside the scan chains, which
keep the lengths, the shift simulation and the routed wiring of release
1.0. Their D cones (the RUN_MODE write, the STATUS bit 25 set and clear, the
flag register, the sent flag and the two-stage stop pulse) are not observed
in scan, and their outputs are not controlled by it.

6. Not run
----------

DRC, LVS, the IR drop, the benches and the rest of the sign-off were not
run on the ECO layout, nor the project's own checks (scan shift, flat
timing with the ECO tile, and the IR hot-spot report).
