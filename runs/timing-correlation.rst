Flow and sign-off hold at the top's fabric inputs
=================================================

The top's flow sessions were said to read the hold of some fabric inputs
at FF about 5 ps better than sign-off, and release 3.0's route repeats its
routed hold repair at 8 ps for that reason. This run traced the difference
on the final layouts of release 2.0's compact top and release 3.0's top
in the clean build of commit 879b4f2 (run ``clean-signoff-3.0b``). Both
tops' sign-off sessions (functional mode, FF) were run again on their own
inputs, reproducing sign-off's hold slacks to 0.001 ps on all 376 fabric
ends of release 3.0's top. The flow's side was a session loaded as the
final stage loads it, both corners at once, reading the stage's SPEF for
each scene. Loading the routed database and extracting in the session, as
the route stage does, gave the same figures.

Causes
------

Two causes make up the whole difference. The port budgets count from the
register nearest the mean clock arrival, which the constraints pick when
they are read. A flow stage reads them when it loads its database, before
any parasitics, and picks another register than sign-off does on
extracted wires (``u_fabport2.u_request.out_data[64]`` against
``u_attach2.u_request.skid_data[87]`` at 1.06 GHz). With the same wires,
the flow's reference arrives 2.3 ps earlier at 1.06 GHz and 2.9 ps at
1.2 GHz, so every fabric input reads that much worse in the flow (A in the
table).

The flow times on the router's own extraction, and sign-off extracts the
same DEF with OpenRCX and the kit's rules. Net totals agree to about 1%,
but the router builds a finer network (67 resistors against 17 on a
clock trunk net), and at FF the capture clock arrives 2.7 to 6.3 ps
earlier in the flow, so the fabric inputs read better there (B). Over all
ends B lies between -1.9 and +4.9 ps at 1.06 GHz and between -3.1 and
+4.3 ps at 1.2 GHz. None of the extractor's options that were tried
removed it. Because both ends of a path between registers see the same
shift, B matters only where one end is a port.

The driving cell, the derates, the uncertainty, the load, the libraries'
hold times and the set of corners loaded agree once both sessions read
the same SPEF. The port driver and its wire agree within 0.05 ps, and
naming the fast library in the driving cell changes nothing, since the
fast scene already maps the cell to its own library. Naming it in the
shared constraints would harm, because the slow scene would then take the
fast driver.

The table gives the hold slack at FF in ps on the worst ends of each top.
A and B are the parts of the difference, and the last column is the flow
with both corrected: the budgets read again after a SPEF of sign-off's
extraction.

.. table:: Hold slack at FF of fabric ends, flow against sign-off (ps)

   ==========================================  ========  =====  =====  =====  =====  =========
   end (D pin)                                 sign-off   flow   diff      A      B  corrected
   ==========================================  ========  =====  =====  =====  =====  =========
   compact ``u_fabport7.down_data[39]``           15.20  17.73  +2.53  -2.33  +4.86      14.66
   compact ``u_fabport2.down_data[19]``           16.64  15.52  -1.12  -2.31  +1.18      16.12
   compact ``u_fabport6.u_request.out_valid``     17.23  15.85  -1.38  -2.25  +0.86      16.78
   1200 ``u_fabport2.down_data[26]``               7.63   8.56  +0.92  -2.95  +3.87       7.69
   1200 ``u_fabport3.down_data[25]``              10.11   9.10  -1.01  -2.83  +1.81      10.29
   ==========================================  ========  =====  =====  =====  =====  =========

Over all fabric ends the flow as it stood read -4.1 to +2.5 ps from
sign-off at 1.06 GHz and -5.9 to +1.35 ps at 1.2 GHz. With both
corrections it reads -0.59 to -0.40 ps and -0.05 to +0.21 ps. Setup at SS
on the same ends moved from -6.1 to +7.5 ps (1.06 GHz) and -1.4 to
+13.1 ps (1.2 GHz) to within 1.4 ps.

Fix
---

Release 2.1 reads the port budgets again once a routed stage has
extracted its wires, before its routed hold repair and in the final stage
after the SPEF is read (release value ``budgets_on_wires``). This removes
A. B remains inside the router's repair, which extracts for itself, so
the routed hold repair must still cover up to 4.9 ps on the fabric
inputs. Release 2.1 keeps release 3.0's 8 ps repeat for that part, and its
usual margin of 4 ps everywhere else.

Not done
--------

Shift and MBIST modes and the TT corner were not compared. The flow was
not run with a SPEF of sign-off's extraction inside its repairs, so B was
measured but not removed.
