Clean build and whole sign-off from a fresh clone
=================================================

This run cloned the repository at commit 9b0d62a into an empty folder,
with an empty build folder, and built and signed off all five releases.
It is the first whole sign-off of the present layouts from a fresh clone.

Build
-----

The steps of ``make signoff`` ran in order up to the sign-off runs:
``make BLOCK=jlte_tile gds views``, ``make eco-tile``, ``make eco-src`` and
``make -j 4 release-tops compact-top release-3.0 release-2.1``. Every
layout then equalled its digests:

::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   layout_digest: all 8 files equal signoff/release-1.1.digests
   layout_digest: all 4 files equal signoff/release-2.0.digests
   layout_digest: all 8 files equal signoff/release-3.0.digests
   layout_digest: all 4 files equal signoff/release-2.1.digests

Sign-off
--------

The sign-off runs were those of ``make signoff``, without ``--record``, so
that releases 2.1 and 3.0 ran as release runs (``--release``) and every
other configuration's record check compared its figures with
``runs/signoff.csv``. The three tiles' runs ran side by side with 5 jobs
each, where ``make signoff`` runs them one after the other; the tops then
ran two at a time with 7 jobs each, as in ``make signoff``. The own checks
followed.

The runs took 25 minutes for the tiles and about 130 minutes for the
tops. Every configuration's figures equal those that ``runs/signoff.csv``
records (runs ``signoff-window`` and ``signoff-sram-m7``), and every
record check passed.

.. table:: Verdicts of run ``clean-signoff-m7``

   ====================  ====================  ===================================================
   configuration         release and level     verdict
   ====================  ====================  ===================================================
   ``jlte_tile``         release 1.0 tile      PASS
   ``jlte_tile_stop``    release 1.1 tile      PASS
   ``jlte_tile_1200``    release 3.0 tile      PASS (release run)
   ``jlte_top``          release 1.0 top       PASS
   ``jlte_top_stop``     release 1.1 top       PASS
   ``jlte_top_compact``  release 2.0 top       OPEN (goal power_mw, pending)
   ``jlte_top_1200``     release 3.0 top       PASS (release run)
   ``jlte_top_lp``       release 2.1 top       FAIL (release run: goals power_mw, own_power_mw
                                               and placed_cells, pending)
   ====================  ====================  ===================================================

A release run does not accept pending rows, so release 2.1's three pending
goals fail there instead of standing open. Its figures are those of run
``signoff-window``: 63.55 mW against 58.49 mW, 7.10 mW of the top's own
logic against 4.94 mW, and 27,926 own cells against 27,000.

.. table:: Main figures of run ``clean-signoff-m7`` (top power and drops are estimates)

   ====================  ========  ========  ========  ========  =============  ===========
   configuration         setup     hold      power     own       drop VDD, VSS  own cells
   ====================  ========  ========  ========  ========  =============  ===========
   ``jlte_tile``         +51.0 ps  +8.7 ps   3.06 mW             0.20%, 0.17%   22,891
   ``jlte_tile_stop``    +35.5 ps  +9.5 ps   3.06 mW             0.20%, 0.17%   22,908
   ``jlte_tile_1200``    +34.3 ps  +5.7 ps   3.55 mW             0.22%, 0.18%   22,748
   ``jlte_top``          +21.5 ps  +3.9 ps   64.85 mW  8.41 mW   0.89%, 0.71%   35,945
   ``jlte_top_stop``     +21.5 ps  +3.9 ps   64.87 mW  8.42 mW   0.89%, 0.71%   35,998
   ``jlte_top_compact``  +81.2 ps  +7.6 ps   63.94 mW  7.49 mW   0.93%, 0.80%   27,631
   ``jlte_top_1200``     +42.1 ps  +3.4 ps   73.02 mW  8.52 mW   0.90%, 0.73%   26,555
   ``jlte_top_lp``       +77.8 ps  +7.6 ps   63.55 mW  7.10 mW   0.93%, 0.80%   27,926
   ====================  ========  ========  ========  ========  =============  ===========

Own checks
----------

``make -k own-checks`` and its ``-stop``, ``-compact``, ``-1200`` and
``-lp`` forms ran in the same folder, one after the other, and all five
passed: the four-state reset check from 13 starts, scan shift through
every chain of each level in two and four states, the cell and clock
reports, the floorplan checks, the IR hot-spot checks (no hot spot in any
level) and flat timing:

=========  ==========================================
release    flat timing
=========  ==========================================
1.0        +14.4 ps setup at SS, +3.6 ps hold at FF
1.1        +14.2 ps setup at SS, +4.2 ps hold at FF
2.0        +29.9 ps setup at SS, +9.5 ps hold at FF
2.1        +29.9 ps setup at SS, +8.1 ps hold at FF
3.0        +28.7 ps setup at SS, +7.9 ps hold at FF
=========  ==========================================

The first own-check pass of release 1.0's top was started a second time
by the run's own script while the other checks ran; that second pass was
stopped, and its first pass, which had passed, stands.

Not run
-------

- ``make signoff`` as one command: its steps ran as listed above, with the
  tiles side by side.
- ``make ir-maps`` and ``make handoff`` in the clean folder; the committed
  maps and the hand-off come from the session's build of the same layouts
  (runs ``signoff-window`` and ``signoff-sram-m7``).
