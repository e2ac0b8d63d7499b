Release run of commit 7ad5c56
=============================

``make signoff SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_JOBS=8`` on a clean
clone of commit 7ad5c56 with an empty build folder took 39 min 22 s and ended
with exit 0::

    SIGNOFF PASS trg_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top (not signed off): 26 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project check passed and every fault target failed as it should. The
run renewed runs/signoff.csv and doc/capture_table.rst, which are committed
from it. The README's figures are this run's.

The top's two open items are the pending 'tool:' rows: parasitics on the
abutted receive nets and electrical:port_buffers on the 520 receive inputs
(``fail port_buffers: 520 ports meet logic with no buffer or pad between``).

Differences against the figures before this work (flow of commit a9003a7):
lane setup +80.1 ps (+37.4), lane hold at FF +0.8 ps (+6.8, on ring_in[7] in
shift, a port budget the router's timer reads more kindly than sign-off),
top setup +89.1 ps (+62.4), top hold +11.3 ps (+11.6), top HB cells 739
(3,578), top utilization 62.3% (73.1%).

``signoff run signoff/trg_lane.toml --release`` on this build: SIGNOFF PASS,
27 passed. The top's ``--release`` run gave SIGNOFF FAIL: 27 passed; failed: parasitics,
electrical, the two tool items. A clean clone of commit 7ad5c56 passed ``.ci/run`` in 13.6 minutes.
