run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,router_drc,cell_area_um2,cells,loop_slack_ps,record
001_first_synthesis,aafd77a,synthesis,,,,,,,80504,,001_first_synthesis.rst
002_first_placement,68e2be8,detailed placement,-137.0,-14881,,0.099,,,,104.0,002_first_placement.rst
003_placement_loop,99d03ba,detailed placement,-89.3,-5264.7,,,,13980.4,85938,16.5,003_placement_loop.rst
004_placement_closed,3e288db,detailed placement,-11.6,-17.9,,,,15137.2,93195,94.4,004_placement_closed.rst
005_eco_rehearsal,35732fb,ECO on routed database,32.7,0,6.8,,0,15725.8,98306,86.7,005_eco_rehearsal.rst
006_first_route,6677b0f,detailed route,32.7,0,6.8,0,0,15723.8,98309,68.9,006_first_route.rst
007_make_signoff,e085f01,sign-off,34.2,0,0.8,0,0,15726.4,97938,86.1,007_make_signoff.rst
008_grid_and_signoff,ed7606c,sign-off,33.9,0,4.3,0,0,15709.7,97843,99.7,008_grid_and_signoff.rst
009_eco_equivalence,6be7b72,ECO on routed database,33.9,0,4.3,,0,15713.1,97852,97.0,009_eco_equivalence.rst
010_both_revisions (nwl),00dba4a,sign-off with release bars,33.9,0,4.3,0,0,15709.7,97843,99.7,010_both_revisions.rst
010_both_revisions (nwl_eco),00dba4a,sign-off incomplete (20 checks passed),33.9,0,4.3,,0,15713.1,97852,97.0,010_both_revisions.rst
011_eco_window_case,e628c4b,directed case in gate simulation of the ECO netlist,,,,,,,,,011_eco_window_case.rst
012_release (nwl),1aaede7,sign-off with release bars,33.9,0,4.3,0,0,15709.7,97843,99.7,012_release.rst
012_release (nwl_eco),1aaede7,sign-off record and release bars,33.9,0,4.3,0,0,15713.1,97852,97.0,012_release.rst
013_hold_repair (nwl),54c9cc0,hold stage on routed wires; sign-off timing hold +12.0,33.9,0,13.1,0,0,15725.4,98054,99.7,013_hold_repair.rst
013_hold_repair (nwl_eco),54c9cc0,ECO on the hold-repaired base; sign-off timing hold +12.0,33.9,0,13.1,0,0,15728.8,98063,97.0,013_hold_repair.rst
014_release_1_1 (nwl),54c9cc0,sign-off record (SIGNOFF PASS),33.9,0,13.1,0,0,15725.4,98054,99.7,014_release_1_1.rst
014_release_1_1 (nwl_eco),54c9cc0,sign-off record (SIGNOFF PASS),33.9,0,13.1,0,0,15728.8,98063,97.0,014_release_1_1.rst
014_release_1_1 (nwl),642dda6,sign-off release on a clean checkout (SIGNOFF PASS),33.9,0,13.1,0,0,15725.4,98054,99.7,014_release_1_1.rst
014_release_1_1 (nwl_eco),642dda6,sign-off release on a clean checkout (SIGNOFF PASS),33.9,0,13.1,0,0,15728.8,98063,97.0,014_release_1_1.rst
015_speed_grade_1100 (nwl at 909 ps),a3742f2,sign-off timing study of release 1.1's base at 909 ps (sign-off's figures; 441 endpoints short),-49.7,-8694,12.0,,,15725.4,98054,28.0,015_speed_grade_1100.rst
015_speed_grade_1100 (nwl_1100),8a6fe7d,first sign-off record (SIGNOFF FAIL: port hold at FF -0.9 ps),28.2,0,13.1,0,0,15819.4,99271,77.1,015_speed_grade_1100.rst
015_speed_grade_1100 (nwl_1100),6197f33,sign-off record (SIGNOFF PASS),28.2,0,13.1,0,0,15820.6,99284,77.1,015_speed_grade_1100.rst
015_speed_grade_1100 (nwl_1100),ba3d4b4,sign-off release on a clean checkout (SIGNOFF PASS),28.2,0,13.1,0,0,15820.6,99284,77.1,015_speed_grade_1100.rst
016_echo_and_snapshot (nwl),1f0353e,routed and hold stage of the mended RTL (layout tool),30.7,0,13.1,0,0,16133.3,102624,74.2,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl_eco),16f3425,ECO re-applied on the relaid base (layout tool),30.7,0,13.1,0,0,16136.6,102630,86.8,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl_1100),1f0353e,routed and hold stage of the mended RTL at 909 ps (layout tool),25.3,0,13.1,0,0,16330.7,103376,92.0,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl),ef3d0eb,sign-off record of the moved figures (9 checks; sign-off's figures),35.3,0,10.2,0,0,16133.3,102624,95.7,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl_eco),3c0aa49,sign-off record of the moved figures (11 checks; sign-off's figures),35.1,0,10.3,0,0,16136.6,102630,108.5,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl_1100),265332e,sign-off record of the moved figures (11 checks; sign-off's figures),34.6,0,11.0,0,0,16330.7,103376,106.0,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl),7d042e9,sign-off release on a clean checkout (SIGNOFF FAIL: electrical with 2 hold-buffer slews at SS),35.3,0,10.2,0,0,16133.3,102624,95.7,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl),557658c,hold stage with the slew repair (layout tool),30.7,0,13.1,0,0,16133.3,102624,74.2,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl_1100),557658c,hold stage with the slew repair at 909 ps (layout tool),25.3,0,13.1,0,0,16330.7,103376,92.0,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl),9cc12fa,sign-off release on a clean checkout (SIGNOFF PASS),35.3,0,10.3,0,0,16133,102624,95.7,016_echo_and_snapshot.rst
016_echo_and_snapshot (nwl_eco),9cc12fa,sign-off release on a clean checkout (SIGNOFF PASS),35.3,0,10.3,0,0,16137,102631,110.4,016_echo_and_snapshot.rst
017_sss_turn_and_lanes (nwl),23b436e,hold stage (layout tool),32.0,0,13.1,0,0,16271.3,102176,68.9,017_sss_turn_and_lanes.rst
017_sss_turn_and_lanes (nwl_1100),23b436e,hold stage at 909 ps (layout tool),25.0,0,13.1,0,0,16396.4,103563,86.8,017_sss_turn_and_lanes.rst
017_sss_turn_and_lanes (nwl_eco),23b436e,ECO stage (layout tool),32.0,0,13.1,0,0,16272.6,102172,75.7,017_sss_turn_and_lanes.rst
017_sss_turn_and_lanes (nwl),23b436e,first sign-off release on a clean checkout (SIGNOFF FAIL: record only),38.8,0,11.4,0,0,16271.3,102176,89.5,017_sss_turn_and_lanes.rst
017_sss_turn_and_lanes (nwl_1100),3af1edb,sign-off record of the moved figures (11 checks; sign-off's figures),33.2,0,11.9,0,0,16396.4,103563,106.2,017_sss_turn_and_lanes.rst
017_sss_turn_and_lanes (nwl_eco),d9049b1,sign-off release on a clean checkout (SIGNOFF PASS),38.8,0,11.4,0,0,16272.6,102172,95.6,017_sss_turn_and_lanes.rst
017_sss_turn_and_lanes (nwl),3d18ec1,sign-off release on a clean checkout (SIGNOFF PASS),38.8,0,11.4,0,0,16271.3,102176,89.5,017_sss_turn_and_lanes.rst
017_sss_turn_and_lanes (nwl_1100),f31877e,sign-off release on a clean checkout (SIGNOFF PASS),33.2,0,11.9,0,0,16396.4,103563,106.2,017_sss_turn_and_lanes.rst
018_make_signoff (nwl),2f49d38,sign-off release by make signoff on a clean clone (SIGNOFF PASS),38.8,0,11.4,0,0,16271.3,102176,89.5,018_make_signoff.rst
018_make_signoff (nwl_eco),2f49d38,sign-off release by make signoff on a clean clone (SIGNOFF PASS),38.8,0,11.4,0,0,16272.6,102172,95.6,018_make_signoff.rst
018_make_signoff (nwl_1100),2f49d38,sign-off release by make signoff on a clean clone (SIGNOFF PASS),33.2,0,11.9,0,0,16396.4,103563,106.2,018_make_signoff.rst
019_sss_trials_and_cfo_range (nwl),8991e0e,sign-off run of branch sss-trials (SIGNOFF FAIL: lock and record),40.5,0,12.0,0,0,16247.5,101938,89.9,019_sss_trials_and_cfo_range.rst
019_sss_trials_and_cfo_range (nwl_eco),075dedc,sign-off run of branch sss-trials (SIGNOFF FAIL: lock and record),40.5,0,12.0,0,0,16248.4,101928,114.7,019_sss_trials_and_cfo_range.rst
020_sss_trials (nwl),9661b08,layout after the hold stage (layout tool),24.4,0,13.1,0,0,16260.9,102752,71.9,020_sss_trials.rst
020_sss_trials (nwl_eco),9661b08,ECO stage (layout tool),23.8,0,13.1,0,0,16262.4,102747,80.3,020_sss_trials.rst
020_sss_trials (nwl_1100),9661b08,layout after the hold stage at 909 ps (layout tool),34.3,0,13.1,0,0,16571.5,105721,83.8,020_sss_trials.rst
020_sss_trials (nwl),08ddd05,first sign-off release (SIGNOFF FAIL: record on wire length),37.7,0,12.1,0,0,16260.9,102752,91.8,020_sss_trials.rst
020_sss_trials (nwl),91bfa01,sign-off release (SIGNOFF PASS),37.7,0,12.1,0,0,16260.9,102752,91.8,020_sss_trials.rst
020_sss_trials (nwl_1100),91bfa01,sign-off --only slack clocks electrical at 909 ps (no release run),36.1,0,11.2,0,0,16571.5,105721,96.5,020_sss_trials.rst
020_sss_trials (nwl_eco),91bfa01,sign-off release (SIGNOFF PASS),37.7,0,12.1,0,0,16262.4,102747,101.7,020_sss_trials.rst
