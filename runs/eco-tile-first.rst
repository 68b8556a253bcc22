Tile functional ECO of release 1.1
==================================

``make eco-tile`` synthesized the patched tile RTL with the release's
script, computed the patch, ran ``flow/jlte_tile/eco.tcl`` on the routed
release database and the tile's own final stage on the result, and wrote
the GDS and the views of each corner under ``build/jlte_tile_stop``. The
release layouts were left as they were: their stage stamps were unchanged
and ``make BLOCK=jlte_tile route`` redid nothing.

1. Patch
--------

The patch script found 170 endpoints with a changed function and one new
register. Two points of change explain all 170, so the patch adds 9 cells
and removes 2:

::

   eco_patch: endpoints changed  170
   eco_patch: endpoints kept     19, never toggled, left to the equivalence check
   eco_patch: points of change   2, explaining 170 endpoints
   eco_patch: point _16309_ takes _16419_, 169 endpoints
   eco_patch: point _19077_ takes _19033_, 1 endpoints
   eco_patch: cells to add       9
   eco_patch: cells dead         2

The removed cells are ``_30421_`` and ``remap1898``, the old drivers of the
two release nets. They are listed for the frozen check of sign-off in the
copy of the script's list that is kept in the ECO's patch folder.

2. Cause and fix of the first trials
------------------------------------

The first trials copied the whole patched cone of every changed endpoint.
Structural hashes alone marked 2,119 endpoints as changed, because
synthesis had regrouped the configuration port's address decode. Signatures
from random simulation brought that to 190 endpoints, but the cones behind
the restart term still made a patch of 1,041 cells with 1,094 release cells
removed. That layout missed setup at SS:

::

   6_eco.patch    setup_wns_ps -120.0   setup_tns_ps -9215.4
   6_eco.repair1  setup_wns_ps -36.3    setup_tns_ps -1607.7

The worst paths ran from ``rst_n`` through release buffers that had taken
the new loads of the copied cones, and through the copied compare of
``final_iteration``. Repair by buffers alone could not mend them, since no
release cell may be sized. One shared buffer for each release net with four
or more new loads cleared the release paths (TNS -540 ps), but the copied
cones still missed by 36 ps. The patch therefore looks for points of
change, where one new net in place of a release net explains a whole
fan-out, and keeps the release cones behind them. The CAM's match registers
and ``final_iteration``, which no pattern toggles, keep their release cones
too, and the equivalence check proves them.

3. Layout
---------

The ECO placed the 9 cells in free sites with every release cell locked,
clocked the new flop from the leaf net of a register 0.9 um away, and
rerouted the touched nets. Two rounds of repair added 10 buffers:

::

   eco: u_cfg_port.stop_on_forbidden$_SDFFE_PP0P_ clocked from clknet_leaf_48_clk, 0.9 um away
   eco: repair round 1 added 8 cells
   eco: repair round 2 added 2 cells
   eco: 9 patch cells, 10 repair cells, 2 cells removed, 43 nets rerouted
   eco: 0 violations

The timing of the final stage before and after the ECO is given in the
following table.

.. table:: Tile final stage, release 1.0 and the ECO

   ============================  ===========  ===========
   Figure                        Release      ECO
   ============================  ===========  ===========
   Setup WNS, SS (ps)            +48.6        +29.5
   Hold WNS, SS (ps)             +37.2        +37.3
   Setup WNS, FF (ps)            +300.2       +293.9
   Hold WNS, FF (ps)             +9.0         +10.2
   Router violations             0            0
   Cells placed                  22,891       22,908
   Cell area (um2)               4,449.5      4,451.0
   ============================  ===========  ===========

4. Sign-off
-----------

The checks of the ECO configuration were run on the final layout:

::

   signoff run signoff/jlte_tile_stop.toml --only frozen,equiv,rtl,slack,electrical,routing \
       -j 4 --out build/signoff/tile_stop.eco1
   FAIL  frozen       4 of 5 items passed, 51 s
           fail placement: 2 changes: _30421_ (removed), remap1898 (removed)
   PASS  equiv        5 of 5 items passed, 67 s
   PASS  routing      6 of 6 items passed, 128 s
   PASS  rtl          5 of 5 items passed, 130 s
   PASS  electrical   13 of 13 items passed, 148 s
   PASS  slack        30 of 30 items passed, 150 s
   figures: setup_slack_ns=0.035527 hold_slack_ns=0.009496

The frozen check reads ``cells_added`` 19, ``cells_removed`` 2,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 41, inside the
plan's goals of 80 and 200. Its one failure is the two removed cells,
which the configuration does not yet except. Equivalence with the patched
netlist passed, which also proves the 19 kept cones.

5. Scan
-------

The new flop ``u_cfg_port.stop_on_forbidden`` is a plain DFFHQNx1 outside
the scan chains. The chains, their lengths and the shift simulation stay
those of release 1.0, and the routed scan wiring is untouched. Its D cone
(the MODE write decode) is not observed in scan, and its output is not
controlled by it.

6. Not run
----------

DRC, LVS, the IR drop, the benches and the rest of the sign-off were not
run on the ECO layout, nor the project's own checks (scan shift, flat
timing and the IR hot-spot report).
