Tile placement with the reset path to the iteration limit
=========================================================

A later revision of the tile RTL (22,025 cells after synthesis, against
21,218 before) placed with far less setup margin. The latest path runs
from the reset input through the iteration-limit compare of the tile
control unit:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_tile_control.final_iteration$_SDFF_PP0_
        330.00  330.00 ^ input external delay
                876.29   data arrival time
                 10.25   slack (MET)

After the port budget of 330 ps and 120 ps of reset buffering, the reset
passes 14 gates of the compare (OR4 and AND4 cells of about 40 ps each)
before the register. The bin counters' 32-bit saturating increment
follows at +33 ps.

.. table:: Placed tile before and after the RTL revision

   ==========================  =======  =======
   Figure                      Before   After
   ==========================  =======  =======
   Setup WNS (ps)              +80.2    +10.3
   Hold WNS (ps)               +21.3    +19.3
   Cells placed                22,837   23,708
   Cell area (um2)             4,301.8  4,393.2
   Utilization                 58.35%   58.50%
   ==========================  =======  =======

The margin is too thin to carry the clock tree and routing. The cause is
in the RTL, where the reset enters the compare cone instead of acting only
at the register, so the flow is unchanged. Registering the reset inside
the tile, or applying it after the compare, takes the 330 ps port budget
off this cone.
