stage,WNS,TNS,hold,overflow,DRC count,area
trg_lane 1_synth,0,,,,,5786.6
trg_lane 3_place,70.4,0.0,10.2,0.0998,,6526.3
trg_top 1_synth,53,,,,,944.9
trg_top 3_place,195.2,0.0,-8.5,0.0987,,1163.5
trg_lane 1_synth MASK_RECTS=4,,,,,,5477.5
trg_lane 3_place MASK_RECTS=4,117.4,0.0,-7.1,0.0992,,6172.7
trg_top 3_place MASK_RECTS=4,101.5,0.0,-8.2,0.0984,,1163.2
