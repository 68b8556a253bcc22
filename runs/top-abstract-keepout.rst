Tile abstract clear of the pins' end-of-line keep-out
=====================================================

The top's sign-off routing check found 12 markers of one rule on M5, two at
the ``rst_n`` pin of six tiles, while the router's own check in the flow
was clean:

::

   Lef58EolKeepOut/M5: _10727_ and inst:u_tile5 at 142.320 122.713 um
   Lef58EolKeepOut/M5: _10727_ and inst:u_tile5 at 142.344 122.713 um
   Lef58EolKeepOut/M5: inst:u_tile4 and net15768 at 2.928 122.713 um

Cause
-----

The abstract's obstructions are grown from every routed shape of the tile,
the pin nets' own wires and vias included. Under ``rst_n`` the M5 enclosure
of the tile's own V4 via stops 7 nm below the pin (58.453 against 58.46 um),
so the abstract held an obstruction exactly as wide as the pin that ended
just past it. The kit's M5 rule (``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425
0.048 CORNERONLY``) then finds that obstruction's two corners in the
keep-out of the top's wire ending on the pin, and takes them for another
net. The same growth covered most pins: 303 of the 335 signal pins lay under
an obstruction of their own layer, and 21 had a pin-wide one ending below
them. Only ``rst_n`` was flagged, but any of them could be at the next
route.

Fix
---

The abstract command offers a bloat factor, blocking of whole layers and an
edge detail, none of which tells a pin's net from the others. The view step
now cuts a window around every signal pin out of the obstructions of the
pin's layer, and puts back the wires, vias and straps of other nets that lie
in the window (8 such shapes). The window is the pin grown by the layer's
end-of-line keep-out from the technology LEF (beside the line end, and the
larger of the extensions beyond and behind it), plus half the layer's
spacing so that no new corner lands on the keep-out's edge. The step fails
when any other obstruction is left in a window. The macro now also states
``SYMMETRY X Y``, since the top row of tiles is placed at MX.

Each pin of the new abstract was then checked against its layer's bare
keep-out with a script outside the flow, and the flow's own check was run
once on the uncut abstract, where it failed as it should:

::

   before: pins 335, obstructions within a pin's keep-out 661, pins under an obstruction 303
   after:  pins 335, obstructions within a pin's keep-out 0,   pins under an obstruction 0
   uncut:  Error: views: 671 obstructions left in pin windows
   views: 335 pin windows, 671 obstructions cut, 8 shapes of other nets kept in them

The three timing views came out byte for byte as before, since they do not
depend on the abstract.

Rebuilt top
-----------

The new abstract changed the tile views' stamp, so the top was rebuilt from
the floorplan to its GDS. The routing check of sign-off, run alone on the
new top, found no marker; its only failure was the pending row written for
the markers, which was then removed:

::

   FAIL  routing      6 of 7 items passed, 278 s
         fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row
         jlte_top:routing:rules/Lef58EolKeepOut/M5: remove the row

Flat timing of the rebuilt top with the tile's netlist and parasitics under
all eight instances passed:

::

   setup slow wns     23.5 ps  tns        0.0 ps
   hold  slow wns     18.8 ps  tns        0.0 ps
   hold  fast wns      4.8 ps  tns        0.0 ps
   hold  fast out_of tiles wns     11.1 ps

The flow's figures of the routed top are listed below, against those of the
build with the old abstract.

.. table:: Top with the old and the new tile abstract

   ============================  ============  ============
   Figure                        Old abstract  New abstract
   ============================  ============  ============
   Setup WNS, SS, flow (ps)      +29.4         +23.5
   Hold WNS, FF, flow (ps)       +4.0          +4.8
   Global route overflow         2             2
   Router check in the flow      0             0
   Sign-off routing markers      12            0
   ============================  ============  ============

The worst setup path moved from the feedback compare
(``u_feedback.best_count[1]`` to ``u_feedback.bias_bin[0]``, +29.4 ps) to
the histogram sum (``u_histogram.g_total[5].ring[8]`` to ``ring[85]``,
+23.5 ps), both inside the top's own logic, since the abstract changes
nothing of the tile's timing. Placement of the rebuilt top differs from the
old one; the cause of the loss on that path was not analysed further.
