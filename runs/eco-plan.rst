ECO plan of release 1.1
=======================

The forbidden stop of release 1.1 is added to the routed release databases
of both levels by a functional ECO. The patched RTL is synthesized with the
release's own script and settings, and ``scripts/eco_patch.py`` compares
that netlist with the release's synthesized netlist and its routed netlist.
The figures below are the script's counts on the patched synthesis, taken
before the ECO layouts that the run records describe.

1. Patch
--------

The script gives every net of both netlists a hash of its cone, whose
leaves are register outputs by name, input ports, macro outputs and
constants. Logic that synthesis built in another shape is matched by its
signature over 4,096 random patterns, with added patterns that toggle each
decode of up to 24 leaves. A changed endpoint is then traced to a point of
change: a release net whose replacement by one new net makes every endpoint
in its fan-out equal to the patched netlist's. The new net's logic is added
and drives the release net in place of its old driver, so that the release
net keeps its loads, buffers and wires. Endpoints that no point explains get
their whole new cone, down to the nets that the release already has.

The counts of the patch are given in the following table.

.. table:: Patch counts by level

   ============================================  ==========  ==========
   Count                                         Tile        Top
   ============================================  ==========  ==========
   Endpoints with a changed function             170         61
   Endpoints explained by points of change       170         60
   Points of change                              2           3
   New registers                                 1           6
   Cells added by the patch                      9           38
   New nets                                      7           35
   Release cells that become dead                2           7
   Endpoints kept, never toggled                 19          0
   ============================================  ==========  ==========

In the tile the point of change that explains 169 endpoints is the restart
term, which feeds the four sequencers and the capture unit. The other is
the next state of ``running``. In the top, one point is the run word's
valid term, which reaches the broadcast register and feedback's word
handshake, and the others are the stop request and the read path of
``u_regs``.

The 19 kept endpoints of the tile are the CAM's match registers and
``final_iteration``. Each compares two wide registers, so that no pattern
sets it, and synthesis grouped the compare differently. Their cones read
the same registers in both netlists and the RTL patch does not touch them,
so the release cones are kept. The equivalence check of each ECO netlist
against the patched netlist is what proves them.

2. Expected layout changes
--------------------------

Each new cell adds about three nets to route, and each point of change and
each removed cell touches one or two release nets. Repair by buffers in free
sites can add as many cells again where a new path misses timing. The
expected ECO changes and the goals for the sign-off configurations, with
about four times the expected count as margin, are given in the following
table.

.. table:: Expected changes and sign-off goals by level

   ============================================  ==========  ==========
   Figure                                        Tile        Top
   ============================================  ==========  ==========
   Cells added, patch and repair, expected       20          80
   Nets rerouted, expected                       50          150
   Cells removed                                 2           7
   Cells moved or resized                        0           0
   Goal, ``cells_added`` at most                 80          300
   Goal, ``nets_rerouted`` at most               200         600
   ============================================  ==========  ==========

3. Scan
-------

The new registers stay plain flip-flops outside the scan chains. The chains,
their lengths and the scan shift simulation stay those of release 1.0, and
the routed scan wiring is not touched. The D cones of the new registers
(the tile's ``u_cfg_port.stop_on_forbidden``, and the top's
``u_regs.stop_on_forbidden``, ``u_regs.forbidden_stop`` and the four
registers of the forbidden stop in ``u_run_control``) are then not observed
in scan, and their outputs are not controlled by it.
