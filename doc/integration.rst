===============================
Jonkoping-LTE integration notes
===============================

1. Block
========

Chip integration receives ``jlte_top`` as one hard block in ASAP7, routed on
M1 to M7 with its power mesh on M8 and M9. It contains the eight tile
instances ``u_tile0`` to ``u_tile7`` of the hardened partition ``jlte_tile``
and four ``fakeram_256x64`` macros, on a die of 550.26 by 182.52 um. Its
ports, registers and rules are
specified in the Jonkoping-LTE interface specification, and its clocking,
floorplan and power grid in the Jonkoping-LTE specification.

2. Hand-off views
=================

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, with one folder per level. The views are listed below.

=====================================  ===========================  ==============================================
view                                   levels                       corners or modes
=====================================  ===========================  ==============================================
GDS, merged with the tiles and macros  ``jlte_top``                 none
LEF abstract                           ``jlte_tile``, ``jlte_top``  none
Liberty timing view                    ``jlte_tile``, ``jlte_top``  SS 0.63 V 100 C, FF
routed netlist                         ``jlte_tile``, ``jlte_top``  none
SPEF                                   ``jlte_tile``, ``jlte_top``  SS, FF
SDC                                    ``jlte_tile``, ``jlte_top``  ``func``, ``shift``, and ``mbist`` for the top
pin order                              ``jlte_tile``                none
virus activity                         ``jlte_top``                 ``+test=virus``
IR drop maps                           ``jlte_tile``, ``jlte_top``  SS at the virus load, estimates
=====================================  ===========================  ==============================================

The IR maps rest on an SRAM power of 5 mW per macro accessed every cycle, so
they are estimates. The virus activity comes from the testbench run
``+test=virus``, which every tile drives at full rate.

3. Tile abstract and pin order
==============================

The tile is a 2.2:1 rectangle of 129.492 by 58.860 um. Its LEF carries every
signal pin on the north edge, on M3 and M5, and its supply pins on the M6
straps, and blocks M1 to M6. The pins run
from west to east in the order of the attach stage, which the interface
specification, section 5, lists port by port. The groups are the following.

=====================================  ====
group                                  pins
=====================================  ====
clock, reset, ``tile_id``              5
``cfg_``                               49
``freq_``                              130
``frsp_``                              74
``drn_``                               40
``sts_``                               19
``scan_en``, ``test_mode``, ``scan_``  18
=====================================  ====

The top row of tiles is placed MX and the bottom row R0, so the order from
left to right is the same in both rows. The tile abstract is needed only to
read the top's netlist hierarchically, because the top's GDS contains the
tiles.

4. Clocks and ``aclk_phase``
============================

``clk`` (943 ps) enters at the centre of the block and ``tck`` (40 ns) comes
from the chip's TAP controller. The AXI4-Lite clock ``aclk`` is made inside
the block by dividing ``clk`` by 2 and does not leave it. The AXI master
runs on ``clk`` from the same clock tree and uses ``aclk_phase`` as its
clock enable, so it samples the ``axi_`` outputs and changes the ``axi_``
inputs only at the end of a cycle with ``aclk_phase`` = 1. The paths between
the master and the ``axi_`` ports are therefore two ``clk`` cycles long, and
the chip constrains them as such, with ``aclk_phase`` as the reason. The
block budgets 850 ps of the ``aclk`` period outside each ``axi_`` port.

5. Reset sequencing
===================

At power-up, the chip holds ``rst_n`` and ``arst_n`` low for at least 16
``clk`` cycles with ``clk`` running, and ``trst_n`` low for at least 20 ns.
The releases may come in any order and at any point of the cycle, because
the block synchronizes both edges of ``rst_n`` and ``arst_n``. After the
core reset the block issues no START for 1,024 cycles from the release of
its core, 1,029 cycles after ``rst_n`` is sampled high. Software may write
START at once and the block holds it. Each reset may also be asserted alone
at any time, with the effects given in the interface specification, section 3.

``trst_n`` comes from the chip's TRST* input, or from the TAP controller's
Test-Logic-Reset state where the chip has no TRST*. It needs no ``tck``
edge.

6. TAP hookup
=============

The user data register is one data register of the chip's IEEE Std 1149.1
TAP. The chip's instruction register assigns it an instruction code of its
own choosing, and the TAP controller drives the ports below.

===============  ==========================================================================
port             connection
===============  ==========================================================================
``tck``          TCK
``tap_sel``      the decode of the instruction that selects the user data register
``tap_capture``  Capture-DR state
``tap_shift``    Shift-DR state
``tap_update``   Update-DR state
``tap_tdi``      TDI
``tap_tdo``      the controller's TDO multiplexer, retimed there on the falling edge of TCK
``trst_n``       TRST*, or the Test-Logic-Reset state
===============  ==========================================================================

The block samples the controls at the rising edge of ``tck`` and budgets half
the ``tck`` period outside each port. MBIST is requested by shifting 0x00
through the 8-bit register and updating it, then shifting 0x01 and updating.
A capture followed by a shift of 8 bits then reads done in bit 0, running in
bit 1 and the fail flags of SRAM 0 to 3 in bits 4 to 7.

7. Fabric hookup
================

Fabric channel k belongs to tile k. Channels 0, 1, 4 and 5 leave at the west
end of the spine and channels 2, 3, 6 and 7 at the east end, on M4 and M6.
Every ``fab_`` port has a budget of 470 ps. The block takes a response on
every channel in every cycle out of reset. The fabric must give every
request exactly one response on the same channel, in any order, within 1,024
cycles of the later of the request's acceptance and the rise of the
channel's ``fab_rsp_ready``. The interface specification, section 6, gives
the formats and the rules in full.

8. Power hookup
===============

The block's supply pins are its M9 stripes of VDD and VSS. The chip's bump
array has a 50 um pitch, alternating VDD and VSS, and is aligned so that one
VDD and one VSS bump stand over the SRAM cluster at the centre of the spine.
The block meets a static IR drop of 3% per rail at 1.25 times the virus
load, measured from the bumps, shared as 1.9% in the top and 0.5% in each
tile. The drop up to the bumps belongs to the chip.

9. Scan hookup
==============

The block has eight scan chains from ``scan_in[c]`` to ``scan_out[c]``. Each
chain runs through the tiles in the order 0, 1, 2, 3, 7, 6, 5, 4, which
follows the two rows as a snake, and then through the top's own flip-flops.
A tile contributes 966 or 967 flip-flops to each chain. Every scan flip-flop
drives the next scan input from its inverted output, so a chain with an odd
number of flip-flops returns its input inverted. Shift runs at 10 ns with
``test_mode`` = 1, which bypasses the clock divider so that ``aclk`` equals
``clk``, and ``scan_en`` = 1. Capture is applied at the shift clock for
stuck-at test. The TAP user data register
and the SRAMs are not in the chains, and MBIST covers the SRAMs. The chain
lengths are recorded with each run that stitches them.

