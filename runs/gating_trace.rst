Port traces of the clock-gated RTL against release 1.2
======================================================

Release 1.3 adds clock gates to the lane datapath, and its rule is that every
port of ``trg_top`` and of each of the four ``trg_lane`` instances keeps the
cycle behaviour of release 1.2. We checked that rule by running every bench
case on both RTL versions and comparing all of those ports in every core_clk
cycle.

Method
------

The 1.2 RTL is the ``rtl/`` folder of commit 0e4c5ce with the align patch of
release 1.1 applied. The 1.3 RTL is ``rtl/`` as it stands. Both are built into
Verilator with the options of the sign-off bench, and every register starts
from 0, as it does there (seed 1, no random reset values). The testbench and
the RTL are unchanged. A recorder is bound to ``trg_top`` and to ``trg_lane``
from ``tests/gating/``, and writes one line per core_clk rising edge with
every port of its scope in hex, sampled before the edge takes effect. The
RTL instantiates three kit cells (the clock gate, AO22 and inverter), which
take zero-delay models of our own from the same folder.

``scripts/checks/gating_trace.py`` then compares the two recordings of each
case, scope by scope, with these rules:

* Inputs must be equal in every recorded cycle, which shows that both runs
  were driven alike.
* Outputs must be equal in every cycle from the first cycle in which
  ``core_rst_n``, ``ring_rst_n`` and the four ``rx_rst_n`` pins are all
  sampled high, and in every cycle after it. Later reset pulses inside a case
  are compared like any other cycle.
* A missing or empty trace, a different header, a different cycle count at
  any scope and a line that does not parse each fail the case.

The check prints one PASS or FAIL line per case and a summary, and exits
non-zero on any failure. The reference build must also pass the bench in
every case. ``make check-gating-trace`` runs the whole comparison and
``make check-gating-trace-fault`` runs it on a bad input, where it must
report FAIL. Both write into ``build/gating_trace`` unless ``GATING_TRACE``
names another folder.

Results
-------

The check passes for all 12 cases. Every one of the 60 trace files (12 cases
and 5 scopes) is byte-identical between 1.2 and 1.3, so the ports also agree
in the power-on reset cycles that the rule leaves out. Both builds pass the
bench in every case.

==================  ========  ===========  ===================  ======
Case                Cycles    Compared     Output cycles        1.3
                    recorded  from cycle   per scope
==================  ========  ===========  ===================  ======
workload              19,043          105               18,939  PASS
rx_phases             12,334          107               12,228  PASS
strobe_drift          21,777          110               21,668  PASS
lane_violations       15,706          108               15,599  PASS
slow_edges            14,093          105               13,989  PASS
role_change           15,700          103               15,598  PASS
rearm_stalls          16,705          104               16,602  PASS
reset_defaults        15,095          108               14,988  PASS
resets_alone          18,475          107               18,369  PASS
resets_min           121,200           85              121,116  PASS
rate_4800             18,406          109               18,298  PASS
ring_order            25,604          107               25,498  PASS
==================  ========  ===========  ===================  ======

In total 314,138 cycles were recorded per build, and 312,892 of them were
compared at each of the five scopes.

The bad input is the 1.3 RTL with the lane's ``datapath_busy`` reduced to
``rst | word_valid``, so the gate closes before the last words have left the
delay line. The check reports FAIL in all 12 cases::

    FAIL gating_trace workload: 4 ports differ, outputs compared from cycle 105 of 19043
      dut.u_lane0.sample_out (output) differs in 4344 cycles: cycle 14700 7a7b7a797c797978797b7b7b7a7b797b / 7a7a7c7a797a7b787c7b7a797a7b7c7b, ...

==================  ==================================================
Case                Output cycles that differ, summed over the lanes
==================  ==================================================
workload            ``sample_out`` 17,376
rx_phases           ``sample_out`` 21,648
strobe_drift        ``sample_out`` 21,732
lane_violations     ``sample_out`` 10,776
slow_edges          ``sample_out`` 16,056
role_change         ``sample_out`` 16,056
rearm_stalls        ``sample_out`` 16,228
reset_defaults      ``sample_out`` 48
resets_alone        ``sample_out`` 2,854, ``burst_window`` 8, ``cross_out`` 1
resets_min          ``sample_out`` 558
rate_4800           ``sample_out`` 17,376
ring_order          ``sample_out`` 18,096
==================  ==================================================

With the short enable, ``sample_out`` keeps the last valid word of a run
where 1.2 shows the invalid words behind it. Note that the bench itself
passes all 12 cases on this bad input, so of the two only the port
comparison finds this fault.

The two targets took 1 minute 53 seconds together from an empty folder on 4
threads, of which about 57 seconds were the comparison of 1.2 and 1.3. The
three builds leave 1.3 GB of traces.

Gate checker
------------

The clock-gated builds also carry ``tests/gating/gate_check.sv``, bound to
each lane, which fails a run in which a clock gate passes an edge that its
registers do not need: a datapath gate outside reset, shift and the valid
window (kept by the checker in a shift register of its own, apart from the
lane's ``valid_delay``), or the alignment delay or FIFO data register without
a valid word. The condition is read at
the gated edge, where the registers still show the values of the cycle in
which the gate latched its enable. ``make check-gating-trace`` fails on any
such message in a 1.3 run, and none appears in the 12 cases.

The second bad input holds the datapath gates open (``datapath_busy`` tied
high), which clocks those registers as 1.2 did. Its ports equal those of 1.2,
so the trace comparison passes it, and the checker fails it in the first
cycle of every case (``make check-gate-open-fault``)::

    [1000] %Error: gate_check.sv:44: Assertion failed in trg_tb.dut.u_lane0.u_gate_check: gate check: data_delay clocked in an idle cycle

The sign-off bench may not reach inside the design, so the sign-off command
does not run this checker. The RTL holds assertions of the same rules at each
gate, written from signals apart from the gate's own enable, which the
sign-off bench runs. With them in the RTL the same bad input stops at the
lane's own assertion first::

    [1000] %Error: trg_lane.sv:285: Assertion failed in trg_tb.dut.u_lane0: datapath clock gate open on an idle lane

The sign-off command draws its mutants from the RTL without its assertions, so
neither catches a mutant there.

Not covered
-----------

* Scan and shift mode. ``scan_en``, ``test_mode`` and ``scan_clk`` stay low in
  every case, and ``scan_out`` is tied to 0 in the RTL, so the gates' scan
  enable is never used.
* A random start state. All registers start from 0, so a gated register that
  could hold a random value past the reset is not exercised.
* The 1.1 GHz period. Every case runs at 1 ns.
* The bench case folders that are not in the bench list (``apply_cut``,
  ``eco``, ``invalid_words``, ``late_lanes``, ``late_ready``, ``mutants``,
  ``rise_in_reset``, ``window_edges``).
* Activity between core_clk edges. The lanes' rx-side inputs are recorded only
  at core_clk edges.
* Glitches and timing of the gated clocks. The cell models have zero delay,
  and the netlists are left to the equivalence checker.
* ``mask_hit`` does not toggle in 2 of the 12 cases, and ``trig_pulse`` and the
  readout are idle in 3 of them, so those ports are compared only as constants
  there.
