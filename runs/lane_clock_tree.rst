Lane clock tree and route
=========================

The lane went from placement to GDS with ``make final-lane``. The first
tree did not meet the receive plan. The tree builder gave rx_clk 125 to
346 ps of insertion at SS, because placement had pulled the rx_clk test
clock mux (an OA222x2) to the north edge beside the scan_clk pin. The
receive clock ran 170 um north to the mux and back down to the capture
band::

    [INFO CTS-0901]  Latency 125.1 - 346.4 ps, skew 221.3 ps, largest slew at a register 34.0 ps

With the mux moved to the rx_clk pin the insertion was still 218 ps at the
capture flops, four tree levels deep, and hold repair put five BUFx2 behind
the HB2xp67 delay cell of every receive bit. At SS that cell gives only
28 ps, against the 76 ps that a 160 ps insertion asks for.

We now move each test clock mux to its functional clock pin before the tree
is built, and replace the tree below the rx_clk mux with one BUFx16f root
and 22 BUFx12f leaves of at most 32 registers each. A BUFx2 stands between
the pin and the mux, so that the port drives no logic. The receive delay
cell is HB4xp67 in RVT (68 ps at SS, 41 ps at FF).

========================================= ========== ===========
Figure (SS unless stated)                 First tree Final
========================================= ========== ===========
rx_clk insertion at the capture flops     218 ps     about 160 ps
Hold buffers behind the receive delay     5 per bit  1 on 27 bits
core_clk insertion, lane model            not built  286 to 331 ps
Setup WNS after the tree                  -234.7 ps  -1.2 ps
Hold WNS at FF after the tree             -29.5 ps   +6.1 ps
LVT share of the cells                    91%        95%
========================================= ========== ===========

Three more faults turned up on the way:

* The flow's constraints add the port delays of both modes with
  ``-add_delay``. Read again after the tree, they stood beside the ideal
  delays of the first reading, which cost 235 ps of setup at ``scan_out[0]``
  and 3,076 hold buffers. The tree stage now removes the port delays before
  it reads the constraints again.
* With RVT free, setup repair after the tree turned 28,667 cells to RVT
  (``RSZ-0051 ... 28667 VT``). RVT is now freed only for hold repair.
* The last V5 via of each M5 strap reached 2 nm past the strap end, which
  the router's check counted as 13 ``Rect Only`` markers on M5. The lane
  grid now draws each strap end out over its via.

The routed lane has no router markers and no global route overflow. On the
flow's own extraction it has +8.8 ps of setup at SS and +6.2 ps of hold at
FF, with 40,126 cells and 6,351 um2 of cell area.

Not checked here: flat timing with the top and the receive table, which are
the project's own scripts.
