Synchronizer MTBF at 1.0 and 1.1 GHz
====================================

We estimated the mean time between failures of every synchronizer in the lane and the top at
both speed grades, from a metastability fit of the two flip-flop cells that synthesis chose and
the resolution time that the routed layouts leave each of them.

Synchronizers
-------------

The sign-off crossing list of each level names 17 synchronizer inputs (ten in the lane, seven in
the top). The other crossings need no synchronizer of their own. The FIFO entries and the ring
nodes' held address and data are stable when they are read, because they are read only after a
synchronized pointer or request, and the lane reset pins at the top go straight to the lanes'
own reset synchronizers. The data synchronizers are SDFHx1 in both stages. The reset
synchronizers are DFFASRHQNx1 with D tied low and SETN on the reset pin, so their risk lies in
the release of SETN near a clock edge. The second stage sees its own SETN release with D still
high, and cannot go metastable. The top's core reset synchronizer has an SLVT second stage from
the 1.2 timing ECO.

The rates in the table are upper bounds. A Gray pointer bit of the 3-bit write count toggles at
half or a quarter of rx_clk. A four-phase request or acknowledge changes at most twice in four
ring cycles, because each change waits for the other side through two ring flops. We took one
reset release per millisecond, far more often than any use of the part.

Method
------

``scripts/mtbf/flop_sweep.py`` builds a transient deck per run around the kit's schematic
netlist of the cell (the CDL view, with devices renamed for the OSDI BSIM-CMG model) at SS
(0.63 V, 100 C) or TT (0.70 V, 25 C). The clock and the input ramp in 20 ps and QN drives 1 fF.
It bisects the input-to-clock offset down to 1e-20 s at the capture boundary, then records
clock to QN at 18 distances from 1e-19 to 3e-11 s above it. ``scripts/mtbf/fit.py`` fits
``t = c - tau ln(d)`` over 1e-18 to 1e-14 s, where the curve is straight, and takes the window
as ``T0 = 2 exp((c - t_nominal) / tau)``, with ``t_nominal`` the clock to QN at 100 ps of
setup. Each cell takes the larger tau and the larger T0 of its two edges. ``scripts/mtbf/mtbf.py`` reads the cells from the
routed netlists of release 1.2, takes each stage1 to stage2 setup slack from the sign-off
timing of the func mode at the grade and corner, and computes
``MTBF = exp(t_r / tau) / (T0 f_clk f_data)`` in log10, adding the failure rates of four lanes
and the top for the chip. The commands, with ``RUN`` a folder outside the checkout::

    python3 scripts/mtbf/flop_sweep.py --cell SDFHx1_ASAP7_75t_L --corner SS --pin D --edge rise --out RUN/SDFHx1_ASAP7_75t_L_SS_D_rise
    python3 scripts/mtbf/fit.py RUN/*_ASAP7_*/sweep.csv --out RUN/fit.csv
    python3 scripts/mtbf/mtbf.py --fits RUN/fit.csv --netlists build/speed --timing build/signoff_full_1g1 --period 909 --corner SS

The six sweeps ran four at a time on one thread each and took about a minute together. Each
script stops with a message and exit 1 on an input it cannot read. Given a sweep with a clock to
QN of ``x``, ``python3 scripts/mtbf/fit.py bad/sweep.csv`` printed ``fit: bad/sweep.csv holds a
value that is not a number``, and ``mtbf.py`` with ``--netlists`` on a missing folder printed
``mtbf: no netlist /nonexistent/trg_lane/6_final.v``.

Fits
----

============================== ====== ============ ========== ============= ======== ============
Cell                           Corner Input, edge  Boundary   Clock to QN   tau      T0
============================== ====== ============ ========== ============= ======== ============
SDFHx1_ASAP7_75t_L             SS     D rise       10.58 ps   31.03 ps      4.459 ps 1.024 ps
SDFHx1_ASAP7_75t_L             SS     D fall       5.08 ps    29.16 ps      4.417 ps 1.616 ps
SDFHx1_ASAP7_75t_L             TT     D rise       8.23 ps    22.59 ps      2.984 ps 0.480 ps
SDFHx1_ASAP7_75t_L             TT     D fall       3.68 ps    21.78 ps      2.976 ps 1.334 ps
DFFASRHQNx1_ASAP7_75t_L        SS     SETN rise    -9.52 ps   32.26 ps      5.662 ps 6.739 ps
DFFASRHQNx1_ASAP7_75t_L        TT     SETN rise    -7.19 ps   24.07 ps      3.815 ps 6.074 ps
============================== ====== ============ ========== ============= ======== ============

The boundary is the offset between the starts of the input and clock ramps. Clock to QN grows by
10.3 ps a decade at SS in SDFHx1 and by 13.0 ps in DFFASRHQNx1, and the fit leaves at most
0.38 ps of residual. The mid points of the SDFHx1 SS sweep::

    distance 1e-18 s   clock to QN 89.9 ps
    distance 1e-16 s   clock to QN 68.9 ps
    distance 1e-14 s   clock to QN 48.9 ps

Results
-------

``t_r`` is the stage1 to stage2 setup slack at SS, so it also keeps the 30 ps setup uncertainty
and the OCV derates as margin. MTBF is in log10 years.

=========================================== ========== ======== ======= ========== ========== ====== ====== ====== ======
Synchronizer                                From       To       f_data  t_r at 1.0 t_r at 1.1 SS 1.0 SS 1.1 TT 1.0 TT 1.1
=========================================== ========== ======== ======= ========== ========== ====== ====== ====== ======
lane u_fifo.u_wr_ptr_sync[0]                rx_clk     core_clk 500 MHz 849.2 ps   758.2 ps   69.3   60.4   116.0  102.7
lane u_fifo.u_wr_ptr_sync[1]                rx_clk     core_clk 250 MHz 795.2 ps   704.2 ps   64.3   55.4   110.8  97.4
lane u_fifo.u_wr_ptr_sync[2]                rx_clk     core_clk 250 MHz 803.6 ps   712.6 ps   65.2   56.2   111.7  98.4
lane u_ring_node.u_request_sync             ring_clk   core_clk 50 MHz  862.7 ps   771.7 ps   71.6   62.7   118.3  105.0
lane u_ring_node.u_acknowledge_sync         core_clk   ring_clk 50 MHz  9582.9 ps  9582.9 ps  921.9  921.9  1388.8 1388.8
lane u_core_rst_sync                        core_rst_n core_clk 1 kHz   870.7 ps   779.7 ps   58.5   51.4   94.5   84.1
lane u_ring_rst_core_sync                   ring_rst_n core_clk 1 kHz   869.0 ps   778.0 ps   58.3   51.3   94.3   83.9
lane u_wr_rst_sync                          core_rst_n rx_clk   1 kHz   869.5 ps   778.5 ps   58.4   51.3   94.4   84.0
lane u_rx_rst_sync                          rx_rst_n   rx_clk   1 kHz   869.3 ps   778.3 ps   58.4   51.3   94.4   84.0
lane u_ring_rst_sync                        ring_rst_n ring_clk 1 kHz   9603.3 ps  9603.3 ps  729.3  729.3  1089.4 1089.4
top u_ring_master.u_node.u_request_sync     ring_clk   core_clk 50 MHz  849.6 ps   758.6 ps   70.3   61.4   117.1  103.8
top u_ring_master.u_request_sync            ring_clk   core_clk 50 MHz  861.9 ps   770.9 ps   71.5   62.6   118.3  105.0
top u_ring_master.u_node.u_acknowledge_sync core_clk   ring_clk 50 MHz  9566.7 ps  9566.7 ps  920.4  920.4  1387.2 1387.2
top u_ring_master.u_acknowledge_sync        core_clk   ring_clk 50 MHz  9597.4 ps  9597.4 ps  923.4  923.4  1390.3 1390.3
top u_core_reset_sync                       core_rst_n core_clk 1 kHz   872.9 ps   781.9 ps   58.6   51.6   94.6   84.2
top u_ring_reset_core_sync                  ring_rst_n core_clk 1 kHz   868.0 ps   777.0 ps   58.2   51.2   94.5   84.1
top u_ring_reset_sync                       ring_rst_n ring_clk 1 kHz   9602.0 ps  9602.0 ps  729.2  729.2  1089.4 1089.4
chip, four lanes and the top                                                                  57.1   50.1   93.1   82.7
=========================================== ========== ======== ======= ========== ========== ====== ====== ====== ======

The TT columns use the TT fits with the TT sign-off slacks, which are 30 to 55 ps longer. The
worst synchronizer is a reset synchronizer at the 1.1 GHz grade at SS, at about 1e51 years, and
the chip comes to 1e50 years there. The core-rate synchronizers would reach 1,000 years with
at most 170 ps of resolution time at SS, and the routed layouts leave at least 704 ps. With every
tau four times the fitted value the chip would still reach 1e3.1 years at 1.1 GHz and SS.

What is estimated and what was not checked
------------------------------------------

* tau and T0 come from the schematic netlist without the extracted wiring of the cell. The
  wiring loads the latch nodes and will lengthen tau. The extracted netlist (``--netlist sp``)
  runs, but one transient of it took longer than 9 minutes at the same tolerances, so the
  comparison was stopped and not made. The sensitivity above covers a tau up to four times
  the fitted one.
* The window is twice the capture side. The side where the old value is kept was not swept.
* Only the first stage resolves in the model. The chance that the second stage goes metastable
  as well is left out.
* The data rates are bounds, not measured activity, and the reset rate is an assumption.
* The requirements give rx_clk the same reference as core_clk at an unknown phase. The formula
  takes the phase as uniform, which a slow ppm drift gives. A phase that stays parked at the
  window raises the failure rate of the pointer bits by the clock period over
  ``sigma sqrt(2 pi)`` of the phase jitter, about 400 times for 1 ps rms at 1.0 GHz (2.6
  decades). No jitter figure is given, so this bound was not added to the table.
* The shift mode, the lockup latch of lane chain 0 and the static test pins were not counted,
  because none of them crosses clocks in func mode.
* The FF corner was not characterised, because it resolves fastest.

Release 1.3
-----------

``mtbf.py`` ran again on the netlists and sign-off timing of the release run of 1.3
(runs/release_1_3.rst), with the same fits. The least resolution times at 1.1 GHz and SS are 744 ps
for a FIFO pointer bit, 759 ps for a ring request and 724 ps for the top's core reset release. The
chip comes to 1e54 years at 1.0 GHz and 1e47 years at 1.1 GHz at SS, and 1e91 and 1e80 years at
TT. The top's core reset synchronizer, with its SLVT second stage, sets the chip figure.

Release 1.4
-----------

``mtbf.py`` ran on the netlists and sign-off timing of the first release run of 1.4
(runs/release_1_4.rst, commit 6fe815f). The top's ring acknowledge synchronizer then started with an
SDFHx2, which repair chose, so ``flop_sweep.py`` swept that cell at SS for both edges of D as above
(tau 4.671 and 4.576 ps, T0 0.946 and 1.264 ps) and ``fit.py`` joined it to the earlier fits. The
least resolution times at 1.1 GHz and SS were 769 ps for a FIFO pointer bit, 765 ps for a ring
request and 740 ps for the top's ring reset release into core_clk, and the chip came to 1e55 years
at 1.0 GHz and 1e48 years at 1.1 GHz at SS (1.3: 1e54 and 1e47).

The release layout of commit a850fdd orders the scan chains by clock leaf, and its top is a new
layout, so ``mtbf.py`` ran again on the netlists and sign-off timing of that run. The five SS sweeps
(SDFHx1 and SDFHx2 on both edges of D, DFFASRHQNx1 on SETN) were run again in a folder outside the
checkout and gave the fits above to the last digit. Every synchronizer now starts with SDFHx1 or
DFFASRHQNx1. The least resolution times at 1.1 GHz and SS are 764.5 ps for the lane's ring request,
759.5 ps for the top's and 756.4 ps for the top's core reset release, whose SLVT second stage sets
the chip figure. The chip comes to 1e56.6 years at 1.0 GHz and 1e49.5 years at 1.1 GHz at SS. TT was
not run for 1.4.

Release 1.5
-----------

The top of 1.5 is a new layout, so ``mtbf.py`` ran on the netlists and sign-off timing of the
release run of commit 56f23c1 (runs/release_1_5.rst), in its build folder. The five SS sweeps were
run again in a folder outside the checkout and gave the fits of 1.4 to the last digit. Repair again
chose SDFHx2 for the first stage of both of the top's ring acknowledge synchronizers and for the
second stage of its ring request synchronizer. The least resolution times at 1.1 GHz and SS are
770.2 ps for a lane FIFO pointer bit, 761.0 ps for the top's ring request and 726.8 ps for the top's
core reset release, whose SLVT second stage again sets the chip figure.

======================================= ========== ========== ======== ========
Synchronizer                            t_r at 1.0 t_r at 1.1 SS 1.0   SS 1.1
======================================= ========== ========== ======== ========
top u_core_reset_sync                   817.8 ps   726.8 ps   54.4     47.4
top u_ring_reset_core_sync              827.4 ps   736.4 ps   55.1     48.1
top u_ring_master.u_node.u_request_sync 852.0 ps   761.0 ps   70.6     61.7
lane u_core_rst_sync                    870.2 ps   779.2 ps   58.4     51.4
chip, four lanes and the top                                  54.3     47.3
======================================= ========== ========== ======== ========

The chip comes to 1e54.3 years at 1.0 GHz and 1e47.3 years at 1.1 GHz at SS (1.4: 1e56.6 and
1e49.5). The top's core reset release lost about 30 ps of resolution time in the new layout. TT was
not run for 1.5.
