Equivalence of the placed lane
==============================

The CI flow proves the lane netlist after global placement and scan
stitching equal to the RTL, with ``scan_en`` held low and the scan outputs
taken off both sides.

The first check, on a copy of the full lane just before it was committed,
ended without an answer after 13 minutes, and the same check of the bare
synthesis netlist ended the same way after 6. The checker found no relation
between the registers of the two sides.

The findings of the reference name two unknown values in the RTL. Both come
from a read of ``history`` in ``rtl/trg_mask_slice.sv`` (line 221) that can
pass the end of its range ``[10:0]``, where simulation gives x and a netlist
any value. While the reference keeps such an x fixed, no netlist can match it. We now let
an x of the RTL take any value whenever the findings list one, and the check
passes.

============================== ================= ===============
Netlist                        Before            After
============================== ================= ===============
Synthesis netlist              no answer, 6 min  equal, 1.5 min
After placement and stitching  no answer, 13 min equal, 20 s
============================== ================= ===============

The whole CI flow of the lane takes 32 s from a clean build. The read past
the end in ``trg_mask_slice`` is worth a look by its author, since the
netlist is free to return anything there.
