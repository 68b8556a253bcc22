Spine stages narrowed to the used fields, and the TAP status clear
===================================================================

Two RTL changes were made after the freeze. The spine stages carried all
128 request bits and 72 response bits, although the tile drives request
bits [15:10] and [103:72] at 0 and reads none of response data bits
[39:8]. Each attach and fabric port stage now carries the 90 request bits
and 40 response bits that are used. The fabric port stage drives the zero
request bits at 0 through a tie cell, and the attach stage ties the tile's
unread response pins to 0. Separately, the synchronizer that carries MBIST
running and done into ``tck`` is now cleared by ``trst_n`` (design review
case W1).

Synthesis
---------

The top was synthesized flat at SS with the tile as a black box, by
``make BLOCK=jlte_top synth``, once on the frozen RTL and once on the
changed RTL. The figures below are from the synthesis reports and a count
of the netlists' flip-flop cells. The slacks use ideal clocks and fan-out
wire loads, before any repair.

=====================  ===========  ===========
figure                 frozen RTL   changed RTL
=====================  ===========  ===========
cells                  24,022       20,313
flip-flops             8,618        6,890
clock gates            78           78
tie cells              2            2
area, um2              6,541.1      5,914.0
worst slack, ps        -25.0        -12.7
=====================  ===========  ===========

The 1,728 flip-flops removed are exactly the unused bits: 38 request bits
in two skid entries of two stages and 32 response bits in two stages, in
eight channels. The 13 flip-flops with asynchronous clear are the TAP
register's 9 and the status synchronizer's 4. One low tie cell drives all
304 zero bits of ``fab_req_data`` and the 256 tied tile pins, and the
layout's repair has to split that net.

Testbench
---------

The ``mbist`` run now asserts ``trst_n`` with ``tck`` stopped after an
MBIST has finished, releases it and captures the user data register first.
The fabric model drives random values on response data bits [39:8] of
every response. On the frozen RTL, in the four-state simulator, the run
fails as below.

::

   ERROR 15548000: first capture after trst_n with TCK stopped gives 01, expected 00
   1 errors
   BENCH FAIL

On the changed RTL it passes in the four-state simulator and in Verilator,
and so do the other eleven sign-off runs (``make sim``). The throughput
run still gives ``FIGURE iteration_cycles 25``.

Not run
-------

No floorplan, placement, routing or sign-off timing was run on the changed
RTL. The structure and crossing checks of sign-off, which judge the new
allowed bits and the cleared synchronizer, need the final netlist and were
not run either.
