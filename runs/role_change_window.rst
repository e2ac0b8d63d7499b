False trigger on a change of DQS lane
=====================================

The role_change run (DR-05) changes the DQS lane and the data rate while
armed and expects no trigger at the change. Run without the lane restarts
that the first version of the case used, both the reference model and the
RTL triggered on word 3700, lane 0, with identical records.

Cause: every lane runs the preamble matcher on its own edges. Random data on
lane 2 matched the 2 tCK pattern and left a window open (2 of 16 edges
counted) when the apply made lane 2 the DQS lane. No edges came during the
idle stretch, so the window was still open at the first read on the new DQS
lane, whose preamble left the DQ lanes at mid, inside rectangle 0. The apply
guard of 32 cycles had long passed.

Fix (commit 1aed662): ``config_apply`` restarts the matcher of every lane
as a run start does, clearing its history, last edge and open window. A
window cut short this way lies inside the apply guard, since a window spans
at most 63 UIs. The interface and the model carry the same rule.

========================== ================= =================
role_change                before            after
========================== ================= =================
trigger at the change      word 3700, lane 0 none
later planned trigger      word 5222         word 5222
bench run                  FAIL              PASS
========================== ================= =================
