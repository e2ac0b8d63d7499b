Thimbleberry-TRG timing constraints
===================================

Each level has one SDC, ``constraints/trg_lane.sdc`` and ``constraints/trg_top.sdc``, in the
units of the ASAP7 Liberty files (ps and fF). The file serves both sign-off modes and the flow.
Sign-off sets ``SIGNOFF_MODE`` to the name of its mode, func or shift. The flow leaves it unset and
gets the union of both modes with test_mode and scan_en free, so that placement, the tree and
repair see functional and shift paths in one session. There scan_en is timed against scan_clk with
the scan budget, since it switches between shift and capture. The file may be sourced again after the
clock tree is built (``::clock_tree_built`` set to 1), and it names ports only, so it reads the
same before and after the scan chains are stitched.

Clocks and modes
----------------

Every domain of a level takes its functional clock or scan_clk through the trg_clock_mux of that
domain. The lanes get the raw core_clk, ring_clk and scan_clk pins of the top and mux them
inside.

================== =========== ============ =============== ======= ======= =======
Clock              Port        Period       Setup / hold    func    shift   flow
                                            uncertainty
================== =========== ============ =============== ======= ======= =======
core_clk           core_clk    1000 ps      30 / 10 ps      yes     held 0  yes
rx_clk (lane)      rx_clk      1000 ps      30 / 10 ps      yes     held 0  yes
rx_clk0 to 3 (top) rx_clkN     1000 ps      30 / 10 ps      yes     held 0  yes
ring_clk           ring_clk    10000 ps     300 / 10 ps     yes     held 0  yes
scan_clk           scan_clk    10000 ps     300 / 10 ps     held 0  yes     yes
================== =========== ============ =============== ======= ======= =======

================ ============================= ============================= ==================
Input            func                          shift                         flow
================ ============================= ============================= ==================
test_mode        0                             1                             free
scan_en          0                             1                             timed against
                                                                             scan_clk
scan_in          0                             timed against scan_clk        timed against
                                                                             scan_clk
resets           bounded, see below            bounded, see below            bounded
================ ============================= ============================= ==================

A clock that a mode does not use is held at 0 by case analysis, so that nothing starts from the
idle input of a test clock mux. In the flow, where both clocks reach every register, scan_clk is
logically exclusive with the functional clocks.

All other settings are the same in every mode:

* 5% derate early and late on cells and nets, and 10% on ``fakeram_256x64``, whose Liberty is
  typical only.
* Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.
* With ``TIMING_VIEWS=1`` the driving cells are left out. The flow sets it when it writes a lane's
  Liberty views, because the model would otherwise add the clock port's driver to every arc.

Port budgets
------------

Every port except the receive pins is timed from the mean clock arrival at the level's own
registers, through ``at_mean_arrival`` of the sign-off helper. Before the tree that is the clock's
ideal edge. Minimum delays are 0 throughout. Every port is registered on both sides, so each
level must hold its own paths against the mean arrival, and the other level's clock-to-output
comes on top as margin.

Lane
~~~~

A core_clk port gets 300 ps inside the lane and 700 ps in the top. The 300 ps holds the port
register's clock-to-output or setup, at most one buffer, the wire to the north edge and the
30 ps of uncertainty. The top's 700 ps holds the spine register, the wire down to the lane pin and
up to 100 ps of skew across the hierarchy.

The ring and scan ports run at 10 ns and get 4 ns inside the lane, so their SDC delay is 6 ns. A
ring hop runs from the ring_out register of one lane to the ring_in register of the next. Two
lane shares of 4 ns leave 2 ns of the period for the channel wire and the 300 ps of uncertainty,
where the wire across a 12 um channel takes a few ps.

========================================= =========== ============= ============= =========
Lane ports                                Clock       func          shift         Inside
========================================= =========== ============= ============= =========
strobe_in, config_apply, align_start      core_clk    in 700 ps     in 700 ps     300 ps
sample_out, cross_out, align_ready,       core_clk    out 700 ps    out 700 ps    300 ps
burst_window, mask_hit, status_run
ring_in                                   ring_clk    in 6 ns       in 6 ns       4 ns
ring_out                                  ring_clk    out 6 ns      out 6 ns      4 ns
rx_data, rx_valid                         rx_clk      in 450 / 120  in 450 / 120  capture
                                                      ps at the pin ps, mean
scan_in                                   scan_clk    held 0        in 6 ns       4 ns
scan_out[0]                               rx_clk      out 700 ps    out 6 ns
scan_out[1], scan_out[2]                  core_clk    out 700 ps    out 6 ns
scan_out[3]                               ring_clk    out 6 ns      out 6 ns
========================================= =========== ============= ============= =========

In shift every port keeps its functional figure but is timed against scan_clk. The receive pins
are then timed from the mean arrival, because scan_clk has no pin relation to the deserializer.
In func the scan outputs still switch with the last register of each chain. We time each one
against the clock of that register (chain 0 ends in rx_clk, chains 1 and 2 in core_clk, chain 3 in
ring_clk) with the budget of that clock, so that no output goes untimed and no crossing appears
at a chain end. The chain order is the one of the specification, section Scan.

Top
~~~

================================== =========== ============== ============== =========
Top ports                          Clock       func           shift          Inside
================================== =========== ============== ============== =========
trig_pulse, trig_timestamp,        core_clk    out 400 ps     out 400 ps     600 ps
trig_lane
hist_data, hist_valid              core_clk    out 500 ps     out 500 ps     500 ps
hist_ready                         core_clk    in 500 ps      in 500 ps      500 ps
ring_in, ring_out                  ring_clk    4 ns           4 ns           6 ns
rx_dataN, rx_validN                rx_clkN     in 450 / 120   in 450 / 120
                                               ps at the pin  ps, mean
scan_in                            scan_clk    held 0         in 4 ns        6 ns
scan_out[4L]                       rx_clkL     out 500 ps     out 4 ns
scan_out[4L+1], scan_out[4L+2],    core_clk    out 500 ps     out 4 ns
scan_out[16] to scan_out[18]
scan_out[4L+3], scan_out[19]       ring_clk    out 4 ns       out 4 ns
================================== =========== ============== ============== =========

The trigger, readout and ring figures are the specification's. The scan budget is ours, since no
target names one. The 500 ps of a functional scan output covers the lane's 300 ps and the wire
from the lane's north edge to the top's north pins.

Exceptions
----------

There is no false path or multicycle path inside one clock. Each exception below names the
reason beside it in the SDC as well.

Case analysis
~~~~~~~~~~~~~

* test_mode and scan_en set the mode, 0 in func and 1 in shift. Neither keeps one value in every
  mode, and the flow leaves both free.
* The idle clocks are held at 0, scan_clk in func and the functional clocks in shift. Their only
  loads are the idle inputs of the test clock muxes, directly or through a lane's clock pins, so
  holding them removes only paths that the mux blocks whatever the clock does.
* scan_in is held at 0 in func. With scan_en at 0 it reaches only deselected scan inputs, so its
  value and timing cannot matter.

Resets
~~~~~~

core_rst_n, ring_rst_n and rx_rst_n (rx_rst_nN at the top) are asynchronous at the pins. Each
reaches only the asynchronous set of a two-stage trg_reset_sync, and every other register takes
the synchronizer's output as a synchronous reset. We bound them from the pin with
``set_max_delay 1000 -ignore_clock_latency`` and cut hold with ``set_false_path -hold``:

* Assertion needs no clock, and the bound keeps the spread across a level's synchronizers within
  one core cycle.
* A release close to an edge can leave stage1 unresolved, which stage2 absorbs. The removal
  check, the hold side, therefore has nothing to protect.

Clock crossings
~~~~~~~~~~~~~~~

The clock pairs that carry paths get ``set_max_delay 1000 -ignore_clock_latency`` and
``set_false_path -hold``. The clocks share no phase, so hold between them means nothing, and the
bound of one core period holds every path to a known delay. No pair is declared asynchronous as a
whole.

===================== ========== ================================================================
Pair                  Level      Paths and why 1 ns is safe
===================== ========== ================================================================
rx_clk to core_clk    lane       ``u_fifo.wr_gray`` into ``u_wr_ptr_sync``. One bit changes per
                                 rx cycle, and with 1 ns of skew at most one step is in flight.
                                 ``u_fifo.entry`` into the read register. A word waits two to
                                 three core cycles before it is read (specification, section
                                 Front end), so its 1 ns path has settled at least 1 ns before
                                 the read. Four entries keep it for 4 ns, more than the 3 ns it
                                 waits at most.
ring_clk to core_clk  lane, top  The request of each ring node into ``u_request_sync``, and the
                                 apply request of the ring master. The command (``held_write``,
                                 ``held_addr``, ``held_data``) is loaded at least one ring cycle
                                 before the request rises and holds until the acknowledge has
                                 returned, and the core side takes it on the synchronized
                                 request, two core cycles later.
core_clk to ring_clk  lane, top  The acknowledges into ``u_acknowledge_sync``. ``read_data`` is
                                 loaded one core cycle before the acknowledge rises and holds
                                 until the next access, and the ring side takes it on the
                                 synchronized acknowledge, 20 ns later.
===================== ========== ================================================================

No functional path runs from core_clk to rx_clk. The FIFO writer needs no read pointer, and its
reset comes from the core_rst_n pin through a synchronizer of its own. The one timed path between
them is the scan path through the lockup latch of lane chain 0, which scan_en holds off in func.
It keeps no exception and is timed as an ordinary path of half a period, from the falling edge of
core_clk that opens the latch to the next rising edge of rx_clk. The top has no rx_clk logic of its own.

Receive hold
------------

The receive pins are timed against the rx_clk pin (450 ps max, 120 ps min), so the capture flop
sees the clock late by its insertion ``L`` while the data's 120 ps does not grow. With a path
``d`` from pin to flop, hold at SS needs::

    120 + 0.95 d >= 1.05 L + 10 + t_hold

and setup at SS needs::

    450 + 1.05 d + t_setup <= 1000 + 0.95 L - 30

With ``L`` at 150 ps and a flop hold of about 5.5 ps (est.), hold needs ``d`` of at least 56 ps.
A single buffer gives about 27 ps and misses by 27 ps, which is the case of Thimbleberry-TRG
design review, DR-09. Setup allows ``d`` up to about 610 ps (setup time 20 ps, est.). Every rx
data and valid bit therefore passes the same HB delay cell, with its path near 90 ps (est.), and
the same cell on all 129 bits keeps their spread within the 40 ps target. At the 350 ps insertion
limit hold would need 277 ps, which is why rx_clk insertion is kept near 150 ps. The constraint
itself carries no exception for this, and sign-off checks the hold at SS and FF like any other.

Checks
------

``signoff run --early`` on a synthesized netlist of each level judges the sdc, constrained and
exceptions checks in both modes. The crossings check reads the [[crossing]] entries of
``signoff/trg_lane.toml`` and ``signoff/trg_top.toml`` against the final netlist. In shift it
searches only a netlist whose scan enables are not all held, so the reset entries name no mode and
cover shift wherever it is searched.
