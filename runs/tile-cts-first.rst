Tile clock tree with the clock gates at their registers
=======================================================

The clock tree was built on the placed tile (21,101 cells, 7,735 scan
flops, 256 clock gates). Each stage from here on times both modes at both
corners in one session: functional and shift mode, each at SS and FF.

Clock gates
-----------

Placement had left the clock gates near the configuration decode that
drives their enables, far from the registers they clock:

::

   gates                                       count  fanout  largest offset  mean offset
   u_cam.g_entry[*].g_field[*].u_gate              160  6..32         32.1 um      18.1 um
   u_bin_counters.g_bin[*].u_gate                    32     32         35.2 um      29.1 um
   g_thread[*].u_sequencer.g_word[*].u_gate          64     22         22.2 um      15.1 um

A gate far from its registers needs a long branch behind it, which the tree
must then balance against the ungated registers. Every gate was moved onto
the median of its registers before the tree (21.5 um on average) and
legalized; detailed placement moved no cell by more than 2.2 um.

Tree and repair
---------------

The tree was built with BUFx12f cells and a BUFx16f root, clock wires
estimated on M5, a skew bound of 30 ps and a sink slew aim of 70 ps at SS:

::

   [INFO CTS-0018]     Created 339 clock buffers.
   [INFO CTS-0901]  Latency 202.5 - 220.4 ps, skew 17.8 ps, largest slew at a register 40.5 ps

The SDC was then read again with the tree marked as built, so that the port
budgets count from the tree's mean arrival. Before repair the reset input
missed the iteration-limit register by 25 ps, and shift mode missed hold by
64 ps where scan enable reaches a scan flop directly. Setup repair sized
1,719 cells and rebuilt 262 small cones; hold repair added 652 buffers,
most on scan chain links, to a margin of 6 ps at the fast corner.

.. table:: Tile before and after the clock tree stage

   ==========================  =========  =========
   Figure                      Placement  Tree
   ==========================  =========  =========
   Setup WNS, SS (ps)          +2.0       +32.0
   Hold WNS, all scenes (ps)   +20.6      +6.9
   Hold WNS, shift FF (ps)     -7.3       +6.9
   Cells placed                21,101     22,010
   Cell area (um2)             4,186.3    4,391.4
   Utilization                 58.4%      61.3%
   Clock skew, SS (ps)         ideal      17.3
   Insertion delay, SS (ps)    ideal      201.0
   ==========================  =========  =========

The placement column is timed with ideal clocks, and its shift-mode hold at
the fast corner was read in a separate session. The clock report
(``make report-clock``) measured skew and insertion delay; the RTL change
that took the reset out of the iteration-limit compare, asked for in an
earlier run, has not been made, and repair covers that path for now.
