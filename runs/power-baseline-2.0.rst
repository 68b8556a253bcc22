Power and cell baseline of release 2.0's compact top
====================================================

Release 2.1 will lay out release 2.0's compact top again for less power
and fewer cells. Its baseline is the whole sign-off run of the compact top
(``signoff/jlte_top_compact.toml``, with the tile ECO's run
``jlte_tile_stop``) in the clean build of commit 879b4f2, run
``clean-signoff-3.0b``. The power figures are those of the power check, at
the virus workload and the SS corner, with the routed parasitics. The
figures come from the run's ``report.json`` and ``power/instances.tsv``,
and the hold buffers from the final netlist
``build/jlte_top_compact/7_final.v``.

Source run
----------

The compact top's layout in this build equals its recorded digests, and
the run gives the figures of run ``clean-signoff-2.0`` again::

   layout_digest: all 4 files equal signoff/release-2.0.digests
   SIGNOFF PASS jlte_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   power_mw 58.491, recorded as 58.491 (within 1.17)

Compared with the report and power table of run ``clean-signoff-2.0``,
every figure of ``report.json`` is equal but the RTL simulation time
(23.2 s against 22.9 s), and ``instances.tsv`` is the same byte for byte.
The own power of 5.20 mW given in run ``clean-signoff-2.0`` is therefore
this run's too. The recorded cell area in ``runs/signoff.csv`` (4,357.1
um2) is not that of either run (4,372.9 um2), which the record check
accepts within its bound.

This record was generated in part by ``scripts/power_breakdown.py``. The
tables of the power groups, own cells, hold buffers, units and cell types
are its output of the command below, pasted whole, and the comparison of
both tops is put together from its class tables::

   python3 scripts/power_breakdown.py build/signoff/jlte_top_compact \
       build/jlte_top_compact/7_final.v --rows 15

Power groups
------------

The power check's groups give the top's own power as clock, sequential and
combinational parts. Macro power is the rest of ``power_mw``.

.. table:: Power groups of jlte_top_compact (report.json)

   ===================  ======  ==============
   group                    mW  share of own %
   ===================  ======  ==============
   clock                 2.062            39.7
   sequential            2.746            52.8
   combinational         0.391             7.5
   own (power - macro)   5.199           100.0
   macro                53.292
   total (power_mw)     58.491
   ===================  ======  ==============

The own power splits into internal, switching and leakage power as below.
The internal, switching and leakage figures of ``report.json`` also hold
the SRAM models' own Liberty power (2.98 mW a macro). The configuration
then adds 5 mW to each SRAM and the tile run's 2.671 mW to each of the
eight tiles, 41.37 mW together.

.. table:: Internal, switching and leakage power of jlte_top_compact

   =======================================  ========  =========  =======  ======
   part                                     internal  switching  leakage   total
   =======================================  ========  =========  =======  ======
   report.json, own cells and macro models    15.097      1.383    0.641  17.121
   own cells (instances.tsv)                   3.691      1.383    0.125   5.199
   macro models (instances.tsv)                                           11.922
   macro power added by the configuration                                 41.370
   =======================================  ========  =========  =======  ======

Own cells
---------

The own cells are the kit cells of the top, without taps and fill.

.. table:: Own cells of jlte_top_compact

   ===========================  ==============
   figure                                value
   ===========================  ==============
   cells placed (placed_cells)          27,688
   cell area (cell_area_um2)       4,372.9 um2
   RVT cells                    24,986 (90.2%)
   LVT cells                      2,702 (9.8%)
   SLVT cells                         0 (0.0%)
   ===========================  ==============

Hold buffers
------------

Hold buffers are the cells named ``hold`` and a number. The script traces
each back through hold buffers to its source and forward to every pin that
its chain reaches. A chain from an input port is counted as port, one that
ends only at scan inputs (SI) as scan, and one that ends only at register
data pins as functional. Chains with an end at a logic gate input, a clock
pin or a scan enable are counted as other. The script's help gives the
classes in full.

.. table:: Hold buffers of jlte_top_compact by class (2,080 chains)

   ==========  =======  =====
   class       buffers     mW
   ==========  =======  =====
   port            159  0.011
   scan          1,768  0.021
   functional      880  0.058
   both              0  0.000
   other             7  0.000
   total         2,814  0.090
   ==========  =======  =====

Every hold buffer is a buffer of one of two sizes.

.. table:: Hold buffers of jlte_top_compact by cell

   =================  =======  =====
   cell               buffers     mW
   =================  =======  =====
   BUFx2_ASAP7_75t_R    2,188  0.049
   BUFx4_ASAP7_75t_R      626  0.041
   total                2,814  0.090
   =================  =======  =====

The port chains start at the fabric response inputs (93 chains), at
``axi_wdata`` and ``fab_rsp_valid`` (2 each) and at ``scan_en`` (1). Of
these 98 chains, 96 end at the ports' input buffers and one at a setup
buffer, and the one from ``scan_en`` ends at the scan enables of two
flip-flops in ``u_attach0``. Of the 7 buffers counted as other, 2 serve a
net that goes to an inverter and to a scan input. The longest chain holds
10 buffers (``hold6640`` to ``hold6649``, nine ``BUFx4`` and one
``BUFx2``) and ends at a scan input.

The same script on release 3.0's top (``build/signoff/jlte_top_1200`` with
``build/jlte_top_1200/7_final.v``, run ``clean-signoff-3.0b``) gives the
comparison below, put together from the two runs' class tables.

.. table:: Hold buffers by class, both tops (run ``clean-signoff-3.0b``)

   ==========  ==========================  ========================
   class       ``jlte_top_compact`` (2.0)  ``jlte_top_1200`` (3.0)
   ==========  ==========================  ========================
   port                               159                       101
   scan                             1,768                       983
   functional                         880                       967
   both                                 0                         0
   other                                7                        28
   total                            2,814                     2,079
   chains                           2,080                     1,261
   power                         0.090 mW                  0.089 mW
   ==========  ==========================  ========================

Release 3.0's top holds 785 fewer scan hold buffers and 87 more
functional ones.

Units and cell types
--------------------

The unit of a cell is the first part of its instance name. Cells that the
router or the clock tree made are grouped by name (``clkbuf_leaf_*`` are
the clock tree's leaf buffers, ``clkbuf_*`` its upper levels). The group
``_*_`` holds the synthesized cells without a hierarchical name.

.. table:: Own power of jlte_top_compact by unit

   =============  ======  ========  ========  =========  =======  =======
   unit            cells  total mW  internal  switching  leakage  share %
   =============  ======  ========  ========  =========  =======  =======
   clkbuf_leaf_*     361     1.464     0.644      0.796    0.024     28.2
   u_histogram     1,567     0.716     0.693      0.005    0.018     13.8
   clkbuf_*           99     0.483     0.181      0.295    0.006      9.3
   u_attach6         316     0.166     0.162      0.002    0.001      3.2
   u_attach5         316     0.166     0.162      0.002    0.001      3.2
   u_attach1         316     0.166     0.162      0.002    0.001      3.2
   u_attach0         316     0.166     0.162      0.002    0.001      3.2
   u_attach7         316     0.166     0.162      0.002    0.001      3.2
   u_attach3         316     0.166     0.162      0.002    0.001      3.2
   u_attach4         316     0.166     0.162      0.002    0.001      3.2
   u_attach2         316     0.166     0.162      0.002    0.001      3.2
   _*_            13,238     0.121     0.027      0.057    0.037      2.3
   hold*           2,814     0.090     0.068      0.017    0.005      1.7
   output*           787     0.085     0.011      0.072    0.002      1.6
   u_regs            681     0.081     0.077      0.000    0.004      1.6
   28 others       5,613     0.833     0.693      0.121    0.019     16.0
   total          27,688     5.199     3.691      1.383    0.125    100.0
   =============  ======  ========  ========  =========  =======  =======

By cell type and threshold voltage (R for RVT, L for LVT):

.. table:: Own power of jlte_top_compact by cell type and threshold voltage

   ==========  ==  ======  ========  ========  =========  =======  =======
   cell        Vt   cells  total mW  internal  switching  leakage  share %
   ==========  ==  ======  ========  ========  =========  =======  =======
   SDFHx1      R    6,299     2.335     2.279      0.035    0.021     44.9
   BUFx12f     L      462     1.975     0.828      1.116    0.031     38.0
   SDFHx4      L      184     0.173     0.164      0.001    0.009      3.3
   BUFx3       R    1,943     0.110     0.014      0.090    0.005      2.1
   BUFx2       R    3,269     0.090     0.053      0.032    0.005      1.7
   SDFHx1      L      150     0.069     0.066      0.000    0.003      1.3
   SDFHx4      R       59     0.063     0.062      0.000    0.000      1.2
   INVx1       R    6,285     0.054     0.009      0.041    0.005      1.0
   BUFx4       R      816     0.050     0.037      0.010    0.002      1.0
   SDFHx2      L       75     0.046     0.044      0.000    0.002      0.9
   SDFHx2      R      105     0.046     0.045      0.000    0.000      0.9
   BUFx16f     L        5     0.039     0.018      0.021    0.000      0.7
   AO32x1      R    1,871     0.019     0.010      0.006    0.002      0.4
   ICGx3       L       23     0.015     0.012      0.002    0.001      0.3
   ICGx2       L       19     0.014     0.011      0.002    0.001      0.3
   117 others       6,123     0.101     0.038      0.027    0.036      1.9
   total           27,688     5.199     3.691      1.383    0.125    100.0
   ==========  ==  ======  ========  ========  =========  =======  =======

Where a recovery can come from
------------------------------

The clock network and the flip-flops draw nearly all of the own power.
The 465 clock tree buffers (459 ``BUFx12f``, 5 ``BUFx16f`` and one
``BUFx4f``, all LVT) draw 2.015 mW, 38.8% of the own power, of which
1.137 mW is switching power into the clock nets. The 361 leaf buffers
alone draw 1.464 mW. Smaller or fewer leaf buffers, with flip-flops
placed closer to each leaf, are the largest source of savings.

The 6,896 flip-flops draw 2.746 mW, almost all internal power (2.673 mW)
at their clock pins. Of these, 573 are upsized or LVT (``SDFHx2``,
``SDFHx4`` and LVT ``SDFHx1``) and draw 0.397 mW. At the mean of the
6,299 RVT ``SDFHx1`` (0.371 uW each), the same flip-flops would draw 0.213
mW, so up to 0.18 mW is in their sizes and threshold, where timing allows.
The eight attach stages hold 2,512 flip-flops at 1.313 mW and the
histogram accumulator 1,558 at 0.713 mW.

The hold buffers are a source of cells and area rather than power. The
2,814 buffers are 10.2% of the own cells and, by the kit's cell sizes
(``BUFx2`` 0.0729 um2, ``BUFx4`` 0.1021 um2), about 223 um2, 5.1% of the
cell area, but draw only 0.090 mW. The 1,768 that pad scan paths draw
0.021 mW. Release 3.0's top pads its scan paths with 983, so a layout
whose scan stitching and clock tree leave hold margin on the scan paths
can remove several hundred cells.

Leakage is 0.125 mW, 2.4% of the own power. The 2,702 LVT cells leak
0.074 mW of it, and the 2,237 of them outside the clock tree 0.043 mW,
which bounds what a change to RVT saves in leakage. The combinational
logic draws 0.391 mW.

Not measured
------------

No layout was changed or run for this record, so every saving above is
arithmetic on this run's tables and not a measured result. Power was
measured only at SS and the virus workload in functional mode. Shift and
MBIST power, the other corners and glitches were not measured. The 13,238
synthesized cells without a hierarchical name (0.121 mW) are not given to
a unit. The hold buffers' area is taken from the kit's cell sizes and is
no sign-off figure. The macro power of 53.29 mW lies outside the top's
layout. Its SRAM part rests on the specification's 5 mW per macro and the
abstract SRAM model, and is an estimate. The tile's own power (2.671 mW,
run ``jlte_tile_stop`` of the same build) was not broken down here. Timing
was not checked for any of the changes named above.

The script's checks were seen to fail once. On a copy of the run folder
whose ``power/instances.tsv`` was cut off in the middle of a line, the
script printed no table and exited 1::

   power_breakdown: FAIL: .../power/instances.tsv:577690: 3 fields, expected 6
