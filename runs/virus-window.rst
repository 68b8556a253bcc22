Virus run held over its window
==============================

The virus run (``+test=virus``) gives the activity for sign-off's power and
IR checks and for the hand-off activity files. Its former window opened
after the START write and closed after the read-back of the histogram, and
the program left the tiles short of the virus load for much of it. Each
thread ran 14 stores and 2 loads with a skew mask of 1, at the default
fabric latency of 4, against 16 CAM entries (15 random and one catch-all).
The sign-off limits averaged power over the whole run from reset, so the
power-up reset, quiet time, configuration writes, polls and read-back,
with the tiles idle, were averaged in as well.

Change
------

The run now holds the load over a window that it measures itself. The
window opens at the first request handshake on any fabric channel
(``virus_start_ns``) and closes at the issue of the first ``STATUS`` read
that shows done (``virus_end_ns``). ``STATUS`` is polled back to back, so
the window ends within one read of the final drain's last histogram
write, and both figures are printed before any read-back. The sign-off
limits of the tile and top configurations now average power over this
window alone (``from_ns`` and ``to_ns`` of their ``[power]`` tables).

The program is built so that every cycle that can carry traffic does:

- Each thread runs 2 stores and 14 loads. It owns two slots and two tuple
  bytes, stores a value at operation 0 and its complement at operation 7,
  and alternates its loads between its two slots, so that every load
  response changes its byte.
- Every operation has a skew mask of 1 to 3, which keeps one thread
  eligible in every cycle while all four run.
- All 32 CAM entries are valid and distinct: byte and pair entries that
  match partway through an iteration, random entries that never match, and
  a group that matches the final tuple under different masks.
- ``DRAIN_INTERVAL`` is 1 with feedback on, so drains run back to back.
- The fabric answers at latency 1 with ready always 1.
- ``FB_BIAS`` keeps its reset value 0, and the 32 writes of 0 were removed.

Window
------

The window of the former and the new run in Verilator is given below.

.. table:: Virus window in Verilator, former and new run

   ============================  ==========================================  ==================
   figure                        former run                                  new run
   ============================  ==========================================  ==================
   window                        3,480 to 6,250 ns                           4,407 to 5,634 ns
   window length                 about 2,937 cycles, read-back included      1,301 cycles
   iterations of tile 0          24                                          16
   run length                    6,640 cycles                                7,004 cycles
   ============================  ==========================================  ==================

Measured load
-------------

The run prints the load in the window as ``FIGURE`` lines::

   FIGURE virus_start_ns 4407
   FIGURE virus_end_ns 5634
   FIGURE virus_window_cycles 1301

Their values are listed below. The request and response duty is the same
on all eight channels, and the drain duty is sampled from the ``STATUS``
polls.

.. table:: Load in the virus window (run ``virus-window``, Verilator)

   ====================================  ===================================  =================================
   figure                                ``FIGURE`` line                      value
   ====================================  ===================================  =================================
   request duty, each channel            ``virus_request_duty_0`` to ``_7``   0.787
   response duty, each channel           ``virus_response_duty_0`` to ``_7``  0.787
   request duty within an iteration      ``virus_issue_phase_duty``           0.998
   interval between iteration starts     ``virus_iteration_cycles``           74.2 cycles, 64 of them issuing
   tile 0 new-tuple duty                 ``virus_tuple_duty``                 0.700
   drain active                          ``virus_drain_duty``                 0.674
   ====================================  ===================================  =================================

Full rate in every cycle cannot be reached, by design. Each iteration
loses about 10 cycles, 5 to the round trip at fabric latency 1 and 5 to
classification, before the next one may issue. The final drain then
leaves about 115 cycles of the window without fabric traffic.

Not covered
-----------

Within an iteration at most 0.875 of the cycles can change the tuple,
because store responses do not change it. The final tuple is the same in
every iteration, so only bin 24 counts and feedback never changes a bias.
All eight channels carry the same traffic. The window's end is as precise
as one ``STATUS`` read. The run's new check, 16 iterations of tile 0 in the
window, has not been seen to fail on a wrong input.

No netlist simulation, power or IR run was made with the new window. The
power and IR figures of the new window are in the sign-off record of the
next whole build.
