Four rectangles per lane
========================

The first synthesis gave 37,536 lane cells with four rectangles and 41,146
with eight, against the 27,000 that the plan estimated, so we set
``MASK_RECTS`` to 4, the accepted value nearest the estimate (commit
1aed662). The same commit restarts the preamble matcher on every apply,
which the role_change run called for (see role_change_window.rst). Both
levels were then rebuilt from synthesis through placement with
``make place-lane views-lane place-top check`` in 58 s on four threads.

========================= ============== ==============
Figure                    MASK_RECTS = 6 MASK_RECTS = 4
========================= ============== ==============
lane cells, synthesis     39,308         37,536
lane cells, placed        40,216         38,270
lane setup WNS, placed    +70.4 ps       +117.4 ps
top setup WNS, placed     +195.2 ps      +101.5 ps
lane SLVT share           0.8%           1.2%
top SLVT share            0.9%           0.7%
global placement overflow 0.0998         0.0992
========================= ============== ==============

The worst core_clk paths are now ``strobe_word[3]`` to
``u_strobe_timer.slot_valid[8]`` in the lane (+117.4 ps) and
``hist_ready`` to ``u_readout.hist_data[2]`` in the top (+101.5 ps). The
top's paths into the lanes are timed by the lane's placed model, so its WNS
moved with the new lane views. The floorplan check passed on both levels:
the lane core is 67.07 x 167.94 um at 2.50 times the width, 54.8% utilized
after repair, with 880 of 880 reserved M6 tracks blocked and four chains
(656, 3,761, 3,762 and 57 flops).

The lane remains 39% over the estimate. By module the preamble matcher
(about 12,200 cells), the four mask slices (about 10,200) and the crossing
finder (about 5,300) hold most of it; a smaller matcher is the open way to
close the gap.

Not checked here: clock tree, routing, extraction and hold, which follow.
