Top: SRAM clocks ahead of their registers
=========================================

The project's utilization check on the first routed top (commit 69cc18f)
failed at 84.1% of the tapped rows against its limit of 75%. The top's cells
had grown from 1,158 um2 at placement to 1,825 um2, and 6,390 of its 15,571
cells were HB delay cells from hold repair (455 um2).

We traced each chain of hold cells in the routed top from its driver to its
last load::

    chains ending at a register          5,010
    chains ending at an SRAM wd_in       1,715
    chains ending at an SRAM ce, addr       31

The SRAM model asks for 50 ps of hold on every input at every corner. Its
clock pins were hung on the register tree beside the nearest leaf buffer, so
they saw the clock within a few picoseconds of the spine registers that drive
them, at 485 to 512 ps at SS against 484 to 514 ps at the registers. Each
write data bit then needed about 50 ps of delay cells, and the repair also
lengthened the shared nets of the spine registers that feed both the SRAMs and
the broadcast copies.

The SRAM's own outputs come 218 ps after its clock, and its inputs are driven
straight from registers, so an SRAM can take its clock earlier than the
registers at no risk to hold on its outputs and with setup to spare on its
inputs. The tree step now feeds each SRAM's clock buffer two tree levels above
the leaf buffer beside it (``SRAM_CLOCK_ADVANCE = 2`` in ``flow/config.mk``).
The input port buffers changed in the same run. A port whose only loads are
lane pins now gets a buffer at its pin unless the pin abuts the lane, and an
output driven by a lane pin gets one too. That added buffers to ``scan_in[0]``
to ``scan_in[15]`` and to the 16 lane scan outputs.

========================================= ================ ================
Routed top, flow report at SS and FF      Before           After
========================================= ================ ================
SRAM clock arrival at SS                  485 to 512 ps    415 to 445 ps
Register clock arrival at SS              484 to 514 ps    467 to 509 ps
Setup WNS at SS                           +8.1 ps          +18.3 ps
Hold WNS at FF                            +9.7 ps          +5.7 ps
Hold buffers inserted at global route     4,823            1,224
HB delay cells in the final netlist       6,390            2,871
Cells                                     15,571           12,105
Cell area                                 1,825.3 um2      1,607.3 um2
Utilization of the tapped rows            84.1%, fail      74.0%, pass
========================================= ================ ================

The figures after the change come from ``make final-top`` and ``make
check-utilization`` on this change. The lane was rebuilt in the same run,
because its port buffers now stand at their pins. Its flow report reads setup
+22.0 ps at SS and hold +6.9 ps at FF.

About 680 chains of hold cells are left on the lane outputs ``sample_out`` and
``cross_out``, whose lane registers see the clock some 20 to 30 ps before the
median of the top's registers that take them. We did not move the lanes' clock pins later to close
that, because it would move the same amount of hold onto the strobe and
configuration paths into the lanes.

Three levels, with M2 rails
---------------------------

The whole top run that followed failed V1.S.3, which M2 rails in the top's
rows cured as they had in the lane (commit a9003a7). With the rails, the same
flow left 4,542 HB cells and the top at 76.1% of its tapped rows. Feeding the
SRAM clock buffers three levels above the leaf (``SRAM_CLOCK_ADVANCE = 3``)
brought that to 3,578 HB cells and 73.1%, with setup +19.3 ps at SS and hold
+11.3 ps at FF in the flow's report. In that build the SRAMs see the clock at
360 to 387 ps at SS and the top's registers at 489 to 516 ps. The SRAM inputs
are driven straight from registers and the whole sign-off of the top passes
setup at SS with +62.4 ps, so the earlier SRAM clock costs no path that
binds. Paths through the SRAMs are estimates, since their model has a
typical view only.
