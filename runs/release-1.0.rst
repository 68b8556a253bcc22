Release 1.0
===========

The release bars of the sign-off command were run on both levels in the
folder of the clean build of commit 88ab575 (run ``clean-signoff``), one
level at a time on 8 cores, with ``signoff/pending`` empty. The tile's run
took 12 minutes and the top's 28 minutes.

::

   signoff run signoff/jlte_tile.toml --release -j 8 --out build/signoff/jlte_tile.release
   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

   signoff run signoff/jlte_top.toml --release -j 8 --out build/signoff/jlte_top.release
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Both reports mark the run as a release run with no check left out. Their
figures equal those of the clean build.

Hand-off
--------

``make handoff`` then gathered the views of both levels in the same folder,
at commit 01533c6, which differs from 88ab575 only in the documents, the run
records and the hand-off target's names of the IR maps. The layouts were
not rebuilt. A first call at 88ab575 had stopped on those names after
gathering every other view.

.. table:: Hand-off views of release 1.0, sizes in bytes

   ============================  ===========  ============================  ===========
   ``jlte_tile``                 size         ``jlte_top``                  size
   ============================  ===========  ============================  ===========
   ``jlte_tile.gds``             37,876,250   ``jlte_top.gds``              140,102,242
   ``jlte_tile.lef``             375,416      ``jlte_top.lef``              4,827,709
   ``jlte_tile.v``               3,064,789    ``jlte_top.v``                3,818,705
   ``jlte_tile_SS.lib``          762,048      ``jlte_top_SS.lib``           3,536,054
   ``jlte_tile_TT.lib``          757,969      ``jlte_top_TT.lib``           3,374,684
   ``jlte_tile_FF.lib``          777,687      ``jlte_top_FF.lib``           3,487,187
   ``jlte_tile_SS.spef`` (each   24,753,552   ``jlte_top_SS.spef`` (each    45,885,054
   corner the same)                           corner the same)
   ``jlte_tile_func.sdc``        159,562      ``jlte_top_func.sdc``         786,104
   ``jlte_tile_shift.sdc``       159,522      ``jlte_top_shift.sdc``        785,287
                                              ``jlte_top_mbist.sdc``        786,336
   ``jlte_tile_pin_order.txt``   4,623
   ``jlte_tile_virus.saif``      9,552,462    ``jlte_top_virus.saif``       87,593,629
   ``jlte_tile_ir_VDD.png``,     12,153,      ``jlte_top_ir_VDD.png``,      14,200,
   ``_VSS.png``                  12,025       ``_VSS.png`` (estimates)      13,833
   ============================  ===========  ============================  ===========

The MBIST of all four SRAMs, started and read through the TAP user data
register, passes in the gate-level runs ``final/test=mbist`` and
``final/test=mbist_fail`` of the top's release run, on the final netlist,
from three random starts and from all ones.

Not run
-------

The Murphi models were not run for the release. The three SPEF files of
each level are one extraction, since the kit has one rule file.

Note on the clean build's prerequisites
---------------------------------------

The clean build's exit 0 held on this machine only because its system
Python already carried the imaging library. On a newly set-up machine,
``make signoff`` from a fresh clone of the release commit gave SIGNOFF PASS
on both levels with the figures above and passed every own check, and then
stopped at ``make ir-maps`` with ``ModuleNotFoundError: No module named
'PIL'`` in ``scripts/ir_map.py``, which the README did not list. Release 1.1
names the packages in the README's build section, checks them before any
build step, and the map script stops at once with the module and package
that it lacks.
