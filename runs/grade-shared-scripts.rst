Releases 1.0 to 2.0 on the shared grade scripts
===============================================

Release 3.0 is a second speed grade of the same scripts and constraints,
not a copy of them. Each grade's clock period, port budgets, SLVT use, SRAM
power for IR, routed hold margin and tile clock-tree setting stand in one
file of ``constraints/grades``, which the constraints read through
``constraints/grade.tcl`` and make through ``grade_value``. Every sign-off
mode names its grade in ``JLTE_GRADE``. At the same time the steps that the
compact top's floorplan, pin, power grid and route scripts repeated from
the release top's were folded into ``flow/jlte_top/floorplan_procs.tcl``
and ``save_route`` of ``flow/jlte_top/route.tcl``. The releases must keep
their layouts, so all three were built again with these scripts in the
working build folder, with 8 threads, and compared with their recorded
digests.

Folding
-------

The floorplan stage of both tops was first run alone, from the clean
build's netlists and tile views. The ``2_floorplan`` DEF, database and
netlist of the release top and of the compact top were byte for byte equal
to those of run ``clean-signoff-2.0``, and a trace of every layout command
with its arguments, old scripts against new, was equal for both tops. The
fold took the compact top's scripts from 715 to 322 lines. The ``duplicates``
listing of ``flow/`` went from four shared blocks between the two tops (418
lines) to one (57 lines, mostly section titles and the calls of the shared
steps). The fence loops stay apart, because the compact top clips its bands
at the SRAMs and fences the port stages as well.

Rebuild
-------

The release tile, both ECOs and both release tops were then built again
from their stages, since the constraint files, ``flow/common/kit.tcl`` and
the top scripts had changed content.

===========================  =========================================  ======
digests                      files                                      result
===========================  =========================================  ======
``release-1.0.digests``      tile and top: 6_route and 7_final DEF,     all 8 equal
                             final netlist, GDS
``release-1.1.digests``      both ECO levels, the same files            all 8 equal
``release-2.0.digests``      compact top, the same files                all 4 equal
===========================  =========================================  ======

The first call failed in the release top's synthesis, which no longer saw
the SRAM's view, because synthesis now takes its own library list without
the SLVT cells (``rtl/jlte_sram.sv``: no module ``fakeram_256x64``).
``mk/top.mk`` adds the SRAM's view to that list as it does to the others,
and the second call passed. After the tile's clock-tree setting became a
grade value (run ``grade-1200-first``), the release tile was built again
and still equals its digests.

Not run here: the sign-off command on the rebuilt releases, whose layouts
are unchanged. The clean build runs it (run ``clean-signoff-3.0``).
