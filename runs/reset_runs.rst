Reset runs and the minimum power-on from a random start
========================================================

We checked the test plan against the reset rules of Thimbleberry-TRG
interface (sections Resets and Where requests meet). Before this work no run
held a reset alone while all four deserializers kept sending with
``rx_valid`` rising inside it, no rx reset of lanes 0, 1 or 3 ran alone, no
readout ran across a reset, no reset came at each step of a ring to core
handshake, and no run started from a random state with every reset at its
minimum. The sign-off command takes twelve runs at most, and all twelve were
in use, so the new cases are sections of ``resets_alone`` and
``resets_min``. The test plan (Reset rules) lists which run covers each
rule.

The testbench gained event kind 33 (every reset low together, each released
after its own minimum), kind 34 (a ring reset with the next command sent in
its last four cycles), a case flag for the same as kind 33 at power-on, a set phase of
the first ring_clk edge, a flag that lets a core reset cut a readout, and two
checks: ``hist_valid`` and ``trig_pulse`` low in the eight cycles after a
core reset ends, and ``ring_out`` 0 from the third cycle of a ring reset.

What the new sections catch
---------------------------

On the RTL with the FIFO's ``deliver`` no longer waiting for ``running``
(one of the lane survivors of the last sign-off draw), the old
``resets_alone`` passes and the new one fails at the STATE read after the
core reset::

    ERROR cycle 12440: ring command 26 (a0100000) came back as c0100f00, expected c0100000 under mask ffffffff

On the RTL with the ring master's ``ring_out`` left out of its reset,
``resets_min`` fails once its ring resets reach the apply while it leaves on
``ring_out``::

    ERROR cycle 69155: ring_out is b0 in ring cycle 3 of a ring reset

Both were local Verilator builds of the testbench on a changed copy of the
RTL. The RTL itself passes every run.

Listed miss: a write that no command carried
--------------------------------------------

``make check-random-start`` runs ``resets_min`` through the simulator's
two-state run, every register of ``trg_top`` drawn from seeds 1 to 48. Its
power-on releases each reset after its own minimum, with the first ring_clk
edge at 9.5 ns, and then reads every register that a write can change. At
commit 21cf25c three seeds fail, and the same three at commit 774b2ac::

    FAIL random_start seed 17: ERROR cycle 8984: ring command 26 (a2050000) came back as c2050027, expected c2050010 under mask ffffffff
    FAIL random_start seed 25: ERROR cycle 734: ring command 1 (a0010000) came back as c001001b, expected c0010000 under mask ffffffff
    FAIL random_start seed 40: ERROR cycle 16574: ring command 49 (a3150000) came back as c31579ea, expected c3150000 under mask ffffffff
    random start: 3 of 48 seeds failed

Cause: the core side of a ring node leaves its reset about 11 ns after the
start and trusts its synchronized request at once. The ring side clears the
request and the write flag only on a ring edge at which its own reset is
already high, the second edge here (19.5 ns). A random request and write
flag from the start therefore reach the core side, which writes the random
held data to the random held address. With the signals traced in seed 25,
node 0 takes 0xd29b at address 0x01 at core cycle 13, and ``TRIG_CFG``
reads 0x001b where the interface gives 0x0000. The normal power-on of 20
core cycles clears the ring side first.

The ring node was changed for it afterwards: each level synchronizes the
ring reset pin to core_clk with a reset synchronizer of its own, and the
core side takes no request while it is asserted. ``make check-random-start``
then passed all 48 seeds, and it joined ``make checks``. Its fault target (a
changed ``THR_MID`` reset value, found from both seeds it runs) is part of
``make check-faults``.

============================================ ================= =================
Figure                                       Before (3b6903b)  After (b6b172b)
============================================ ================= =================
``resets_alone`` words, reset events         5,700, 3          15,300, 9
``resets_min`` words, reset events           6,850, 10         94,000, 91
Bench time of all runs, top (sign-off)       10.0 s            13.6 s
Bench time of all runs, lane (sign-off)      10.3 s            16.2 s
FIFO ``deliver`` change                      passes            fails
Random start, 48 seeds of ``resets_min``     not run           3 fail
============================================ ================= =================

The before times are from the whole sign-off runs of the flow of commit
a9003a7 (``build/signoff_full``), the after times from ``signoff run ...
--only bench`` on commit b6b172b at both levels, where all twelve runs pass.
The random start figure is from commits 21cf25c and 774b2ac, whose power-on
and first reads are those of b6b172b.

``make ci`` passed on commit b6b172b in 18.5 minutes on the shared machine,
with the top's bench, coverage (99.75 % of lines, 98.64 % of branches) and
mutants (26 of 30 and 15 of 20, the same survivors as the last sign-off
draw), and the lane's bench and coverage (99.89 % and 98.98 %).

Unchecked: whether an apply cut by a ring reset takes effect (the RTL
applies it once the ring master has raised its request, the interface says
nothing is applied), resets in shift mode, resets shorter than their
minimum, and random starts in the sign-off bench, which starts from 0.
