stage,WNS,TNS,hold,overflow,DRC count,area
trg_lane 1_synth,0,,,,,5786.6
trg_lane 3_place,70.4,0.0,10.2,0.0998,,6526.3
trg_top 1_synth,53,,,,,944.9
trg_top 3_place,195.2,0.0,-8.5,0.0987,,1163.5
trg_lane 1_synth MASK_RECTS=4,,,,,,5477.5
trg_lane 3_place MASK_RECTS=4,117.4,0.0,-7.1,0.0992,,6172.7
trg_top 3_place MASK_RECTS=4,101.5,0.0,-8.2,0.0984,,1163.2
trg_lane 4_cts first tree,-234.7,-45986.2,-29.5,,,6513.1
trg_lane 4_cts,-1.2,-1.3,6.1,,,6317.9
trg_lane 5_grt,7.1,0.0,5.1,0,,6351.2
trg_lane 5_route,8.8,0.0,6.2,0,0,6351.2
trg_lane 6_final,8.8,0.0,6.2,0,0,6351.2
trg_top 5_grt hold limit 20%,41.2,0.0,-16.1,192,,1598.4
trg_top 5_route lanes off grid,,,,1,3196,1816.9
trg_top 4_cts,6.3,0.0,5.1,,,1320.4
trg_top 5_grt,59.4,0.0,5.1,1,,1653.1
trg_top 5_route,67.3,0.0,2.9,1,0,1653.1
trg_top 6_final,67.3,0.0,5.2,1,0,1653.4
trg_lane signoff first run,25.9,,11.8,,59,6441.2
trg_top 6_final before SRAM clock advance (commit 69cc18f),8.1,0.0,9.7,1,0,1825.3
trg_lane 6_final (commit 92dc30d),22.0,0.0,6.9,1,0,6386.5
trg_top 5_grt SRAM clocks two levels ahead (commit 92dc30d),4.8,0.0,5.1,1,,1607.2
trg_top 6_final SRAM clocks two levels ahead (commit 92dc30d),18.3,0.0,5.7,1,0,1607.3
trg_lane signoff whole (flow of commit 92dc30d),37.4,0.0,6.8,,0,6393.1
trg_top signoff whole before grid fix (flow of commit 92dc30d),21.0,0.0,5.3,,67,1607.4
trg_top signoff whole (flow of commit a9003a7),62.4,0.0,11.6,,0,1586.3
trg_lane make signoff clean clone (commit 795335b),37.4,0.0,6.8,,0,6393.1
trg_top make signoff clean clone (commit 795335b),62.4,0.0,11.6,,0,1586.3
trg_top hand-off read-back func SS layout tool timer (commit a1eed16),31.2,,28.3,,,
trg_top hand-off read-back func SS OpenROAD delivered SPEF (commit 60808ff),58.8,,28.4,,,
trg_top hand-off read-back func SS OpenROAD sign-off SPEF (commit 60808ff),62.3,,29.1,,,
trg_lane units alone 37926 cells and kept borders 38624 against flat 37461 (make unit-sizes at commit 055271d),,,,,,5424.1
trg_top units alone 6334 cells and kept borders 6302 against flat 6110 (make unit-sizes at commit 055271d),,,,,,948.1
trg_top signoff mutants 28/30 and 15/20 with the four extra runs (commit e924665),,,,,,
trg_lane signoff mutants 30/30 and 19/20 with the four extra runs (commit e924665),,,,,,
trg_top 5_grt trial on commit 3b6903b with M6 at 0.864 um and M8 at 6.0 um (refused),0.6,0.0,-21.6,11,,1758.4
trg_top 5_grt trial on commit 3b6903b with M6 at 0.864 um in the SRAM row and M8 at 6.0 um (refused),-54.4,-443.5,5.4,2,,1688.6
trg_top 5_grt trial on commit 3b6903b with M7 at 1.088 um and M8 and M9 at 6.0 um (refused),-21.7,-35.5,-31.0,2,,1698.1
trg_top 5_grt M8 and M9 at 6.0 um (commit 77baf9a),44.2,0.0,5.1,1,,1586.2
trg_top 6_final M8 and M9 at 6.0 um (commit 77baf9a),18.7,0.0,11.6,1,0,1586.2
trg_top signoff timing M8 and M9 at 6.0 um (flow of commit 77baf9a),62.1,0.0,11.8,,,
trg_lane signoff slack rx band and AO22 clock mux (commit 4db3929),60.7,0.0,7.5,,,6383.6
trg_lane signoff whole rx band and AO22 clock mux (commit 4db3929),60.7,0.0,7.5,,0,6390.2
trg_top signoff slack rx band and AO22 clock mux (commit 4db3929),106.8,0.0,7.3,,,1568.2
trg_lane scan_balance trial sign-off (commit 41fc041),36.2,0.0,6.2,,,6381.5
trg_top scan_balance trial sign-off (commit 41fc041),45.9,0.0,7.7,,,1652.9
trg_top random start resets_min 3 of 48 seeds fail (commit 21cf25c),,,,,,
trg_top signoff whole rx band and AO22 clock mux (commit 4db3929),106.8,0.0,7.3,,0,1568.4
trg_lane release run of commit 7ad5c56 (make signoff clean clone),80.1,0.0,0.8,,0,6408.5
trg_top release run of commit 7ad5c56 (make signoff clean clone),89.1,0.0,11.3,,0,1339.7
trg_top e1_patch functional ECO at placement (new flops and align_start only; commit 848702a),218.1,,28.6,,,
trg_top bench late_lanes fails on 1.0 RTL at the first STATE read and all 18 runs pass on the 1.1 sources (commit 376b322),,,,,,
trg_lane e2_spares 680 spare cells in 40 clusters, 0 start cells moved (commit 97e4ed6),,,,,,
trg_top e2_spares 272 spare cells in 16 clusters on the 1.0 top, 0 start cells moved (commit 97e4ed6),,,,,,
trg_lane metal-only trial 2 gates on spares, base layers and placement equal (commit 97e4ed6),,,,,0,
trg_lane metal-only refusal AND2 without a spare refused (commit 97e4ed6),,,,,,
trg_lane signoff drc lvs routing placement structure on the trial-routed spares (commit 97e4ed6),,,,,0,6487.8
trg_lane signoff slack electrical on the trial-routed spares (commit 97e4ed6),81.2,0.0,1.3,,,
trg_lane ECO e3_route and 6_final on the 1.0 database as stand-in (commit d082004 sign-off timing and electrical),80.3,0.0,7.3,,0,
trg_top ECO e3_route and 6_final on the 1.0 database as stand-in (commit d082004 sign-off timing and electrical),89.0,0.0,11.3,,0,
trg_top 1.1 coverage on the 1.1 sources: extra run late_ready fails (commit dab870e),,,,,,
trg_lane 1.1 frozen on the spare stage: PASS with spare_* alone excepted (commit dab870e),,,,,,
trg_lane 1.1 goals on the 1.0 stand-in: hold at FF under the ECO goal of +5 ps (commit dab870e),80.1,,0.8,,,
release 1.1 checks and fault targets on 1.0 stand-ins: all pass and every fault found (commit 7176d23),78.0,,7.4,,,
trg_lane 1.1 whole sign-off on the 1.0 stand-in: 24 passed and fails coverage mutants frozen goals (commit 048cdc9),80.1,,0.8,,0,6408.5
trg_lane release 1.1 run of commit 1e866a0 (make signoff clean clone),80.2,0.0,7.3,,0,6509.9
trg_top release 1.1 run of commit 1e866a0 (make signoff clean clone),89.7,0.0,11.3,,0,1390.1
trg_lane 1.1 layout timed at 909 ps (flow extraction; constraints of commit 3eb3ee2),-8.4,-61.6,,,,6509.9
trg_top 1.1 layout timed at 909 ps (flow extraction; constraints of commit 3eb3ee2),-21.0,-22.1,,,,1390.1
flat hierarchy of 1.1 timed at 909 ps (flow extraction; constraints of commit 3eb3ee2),-18.7,-273.7,,,,
trg_lane 1.2 s1_repair first run at 909 ps (trial before commit 3f774ed),25.8,0.0,6.6,,0,6507.4
trg_top 1.2 s1_repair first run at 909 ps (trial before commit 3f774ed),-1.1,-1.1,12.1,,0,1389.3
trg_top 1.2 s1_repair with SLVT port buffers (trial before commit 3f774ed),6.0,0.0,12.1,,0,1389.6
trg_lane 1.2 s1_repair with the scan output guard (commit 3f774ed),25.8,0.0,6.6,,0,6507.1
trg_top 1.2 s1_repair on the guarded lane (commit 3f774ed),23.8,0.0,12.1,,0,1389.3
trg_lane release 1.2 run of commit 627b8a3 at 1.0 GHz (make signoff clean clone),57.6,0.0,7.3,,0,6515.5
trg_lane release 1.2 run of commit 627b8a3 at 1.1 GHz (make signoff clean clone),31.5,0.0,7.3,,0,6515.5
trg_top release 1.2 run of commit 627b8a3 at 1.0 GHz (make signoff clean clone),114.6,0.0,11.3,,0,1390.2
trg_top release 1.2 run of commit 627b8a3 at 1.1 GHz (make signoff clean clone),23.6,0.0,11.3,,0,1390.2
trg_lane release 1.3 run of commit 3e3cf24 at 1.0 GHz (make signoff clean clone),48.3,0.0,7.2,,0,6574.0
trg_lane release 1.3 run of commit 3e3cf24 at 1.1 GHz (make signoff clean clone),38.6,0.0,7.2,,0,6574.0
trg_top release 1.3 run of commit 3e3cf24 at 1.0 GHz (make signoff clean clone),136.4,0.0,9.1,,0,1390.7
trg_top release 1.3 run of commit 3e3cf24 at 1.1 GHz (make signoff clean clone),45.4,0.0,9.1,,0,1390.7
trg_lane 1.4 first trial at 909 ps (RTL of 0c123f6 in the outlines of 98ba006; flow figures),29.0,0.0,5.6,,0,5480.2
trg_lane 1.4 second trial at 909 ps (RTL of 2ae6f66; flow figures),28.5,0.0,7.5,,0,5605.7
trg_lane release 1.4 run of commit 6fe815f at 1.0 GHz (make signoff clean clone),47.0,0.0,7.4,,0,5605.7
trg_lane release 1.4 run of commit 6fe815f at 1.1 GHz (make signoff clean clone),36.2,0.0,7.4,,0,5605.7
trg_top release 1.4 run of commit 6fe815f at 1.0 GHz (make signoff clean clone),132.2,0.0,11.5,,0,1457.6
trg_top release 1.4 run of commit 6fe815f at 1.1 GHz (make signoff clean clone),41.2,0.0,11.5,,0,1457.6
trg_lane 1.4 third trial at 909 ps (commit 812870a, scan order by clock leaf; flow figures),28.3,0.0,5.4,,0,5481.8
trg_lane release 1.4 run of commit 812870a at 1.0 GHz (make signoff clean clone),48.8,0.0,5.9,,0,5470.6
trg_lane release 1.4 run of commit 812870a at 1.1 GHz (make signoff clean clone),34.4,0.0,5.9,,0,5470.6
trg_top release 1.4 run of commit 812870a at 1.0 GHz (make signoff clean clone; crossings failed),104.5,0.0,11.7,,0,1446.9
trg_top release 1.4 run of commit 812870a at 1.1 GHz (make signoff clean clone; crossings failed),13.5,0.0,11.7,,0,1446.9
trg_lane release 1.4 run of commit a850fdd at 1.0 GHz (make signoff clean clone),48.8,0.0,5.9,,0,5470.6
trg_lane release 1.4 run of commit a850fdd at 1.1 GHz (make signoff clean clone),34.4,0.0,5.9,,0,5470.6
trg_top release 1.4 run of commit a850fdd at 1.0 GHz (make signoff clean clone),106.1,0.0,11.6,,0,1460.0
trg_top release 1.4 run of commit a850fdd at 1.1 GHz (make signoff clean clone),15.1,0.0,11.6,,0,1460.0
trg_top trial of commit 42dd910 at 1.0 GHz (make signoff in the session's build; hand-off read-back failed on the delivered SPEF),116.1,0.0,11.8,,0,1468.8
trg_lane release 1.5 run of commit 56f23c1 at 1.0 GHz (make signoff clean clone),48.8,0.0,5.9,,0,5470.6
trg_lane release 1.5 run of commit 56f23c1 at 1.1 GHz (make signoff clean clone),34.4,0.0,5.9,,0,5470.6
trg_top release 1.5 run of commit 56f23c1 at 1.0 GHz (make signoff clean clone),116.1,0.0,11.8,,0,1468.8
trg_top release 1.5 run of commit 56f23c1 at 1.1 GHz (make signoff clean clone),25.1,0.0,11.8,,0,1468.8
