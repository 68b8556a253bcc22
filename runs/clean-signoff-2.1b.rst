Clean build and whole sign-off with release 2.1's new layout
============================================================

This run cloned the repository at commit 6a6d2ec into an empty folder,
with an empty build folder, and ran ``make signoff`` as one command. It
is the first whole sign-off from a fresh clone of release 2.1's layout
of run ``release-2.1-cells`` and of release 2.0's restated power goal,
with releases 2.0, 2.1 and 3.0 as release runs.

Build
-----

``make signoff`` built the tile of release 1.0, release 1.1's ECO tile
and sources, and then the five tops four at a time. Every layout equalled
its digests:

::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   layout_digest: all 8 files equal signoff/release-1.1.digests
   layout_digest: all 4 files equal signoff/release-2.0.digests
   layout_digest: all 8 files equal signoff/release-3.0.digests
   layout_digest: all 4 files equal signoff/release-2.1.digests

Release 2.1's layout was therefore built twice, in the session's build
folder and here, with equal files.

Sign-off
--------

The tiles' runs ran one after the other and the tops' two at a time with
7 jobs each, as ``make signoff`` runs them. Releases 2.0, 2.1 and 3.0 ran
as release runs, and every configuration's record check compared its
figures with ``runs/signoff.csv`` and passed. Every configuration gives
SIGNOFF PASS:

::

   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_tile_stop: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_stop: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. table:: Main figures of run ``clean-signoff-2.1b`` (top power and drops are estimates)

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
   ``jlte_top_lp``       +46.8 ps  +7.3 ps   63.49 mW  7.04 mW   0.93%, 0.80%   26,795
   ====================  ========  ========  ========  ========  =============  ===========

Release 2.0's top meets its power goal of 64.87 mW, and release 2.1's
top its goals of 63.94 mW, 7.11 mW of own power and 27,000 own cells.

Own checks
----------

``make signoff`` then ran ``make -k own-checks`` and its ``-stop``,
``-compact``, ``-1200`` and ``-lp`` forms, and the IR maps of every
release, in the same folder. All passed: the four-state reset check from
13 starts, scan shift through every chain of each level in two and four
states, the cell and clock reports, the floorplan checks, the
threshold-voltage share, the IR hot-spot checks (no hot spot in any
level) and flat timing:

=========  ==========================================  ====================================
release    flat timing                                 sum of both levels at 1.25 times
=========  ==========================================  ====================================
1.0        +14.4 ps setup at SS, +3.6 ps hold at FF    1.36% VDD, 1.10% VSS
1.1        +14.2 ps setup at SS, +4.2 ps hold at FF    1.36% VDD, 1.10% VSS
2.0        +29.9 ps setup at SS, +9.5 ps hold at FF    1.42% VDD, 1.22% VSS
2.1        +29.9 ps setup at SS, +8.1 ps hold at FF    1.42% VDD, 1.22% VSS
3.0        +28.7 ps setup at SS, +7.9 ps hold at FF    1.41% VDD, 1.14% VSS
=========  ==========================================  ====================================

``make signoff`` ended with exit 0 after 190 minutes.

Not run
-------

- ``make handoff`` in the clean folder. The hand-off of every release,
  release 2.1's new views among them, was built in the session's build
  folder from the same layouts, and its check passed.
- CI ran once on commit fa21108 in a fresh clone beside this run, at a
  lower priority, and passed in 2,372 s.
