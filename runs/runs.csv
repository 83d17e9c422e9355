run,commit,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,router DRC,cells,cell area with taps (um2),note
r01_first_synthesis,f7585a3,synthesis,,,,,,"31,710",,"CORDIC_ITERATIONS swept 12, 14, 16; 14 kept"
r02_first_placement,ee82fa3,detailed placement,-0.183,-0.183,,0.0996 (placement density),,"38,293","562,058","ss, ideal clocks; -9.87 ns with the scan ports at the 20 ns shift budget"
r03_estimator_split,4c0c22c,detailed placement,+0.351,0.000,,,,"38,151","560,802","ss, ideal clocks"
r04_first_routed,3519ebb,hand-off views,+0.499,0.000,+0.034 (ff),3 tracks,0,"39,606","591,841","ss and ff after extraction; clk skew 0.890 ns against 0.6"
r05_loop_review_and_signoff,780d2f0,full sign-off,+0.494 (sign-off),0.000,+0.064 (sign-off),3 tracks,0,"41,690","567,440 (sign-off, no taps)","every sign-off check but clocks passed; clock slew fixed in ad9c423"
r06_signoff_pass,c9007c8,full sign-off (make signoff from a clean clone),+0.483 (sign-off),0.000,+0.074 (sign-off),3 tracks,0,"43,045","584,971 (sign-off, no taps)","SIGNOFF PASS; own checks pass"
r06_signoff_pass,b49f74a,full sign-off (make signoff in the project),+0.483 (sign-off),0.000,+0.074 (sign-off),3 tracks,0,"43,062","584,971 (sign-off, no taps)","SIGNOFF PASS with lock and record; own checks pass"
r07_outline_and_congestion,32e4ac9,global route,+0.432 (global route),0.000,+0.150 (repair margin),"24 edges, 24 tracks",,"43,206","643,622 (no taps)","2:1 die, density 0.60; variants in the record"
r07_outline_and_congestion,5ae2bb7,global route,+0.452 (global route),0.000,+0.150 (repair margin),none,,"43,010","641,837 (no taps)","density 0.45 and face strips at 35%, kept"
r08_eco_stage_and_signoff,83dde14,full sign-off (make signoff in the project),+0.497 (sign-off),0.000,+0.065 (sign-off),none,0,"43,021","585,420 (sign-off, no taps)","SIGNOFF PASS with --record; own checks pass; ECO resized 1 cell"
r09_release,becf7db,full sign-off (make signoff --release from a clean clone),+0.497 (sign-off),0.000,+0.065 (sign-off),none,0,"43,021","585,420 (sign-off, no taps)","SIGNOFF PASS at the release bars, nothing open; own checks pass"
r09_release,947f3c4,full sign-off (make signoff --release from a clean clone),+0.497 (sign-off),0.000,+0.065 (sign-off),none,0,"43,021","585,420 (sign-off, no taps)","release 1.0: SIGNOFF PASS at the release bars, nothing open; own checks pass"
r10_lock_detector_change,f4691b5,reference model (loop figures and bound sweep),,,,,,,,"three lock detector rules; kept s = kp - 5 while unlocked: no lock lost after the declaration, error within the bound; lock times up to 198% later (target missed)"
r11_functional_eco,850c3b1,full sign-off of the 1.1 ECO (--record in the project),+0.159 (sign-off),0.000,+0.065 (sign-off),none,0,"43,182","588,140 (sign-off, no taps)","SIGNOFF PASS; frozen kept; 236 cells added, 75 removed, 580 nets rerouted; earlier layouts failed frozen (a moved start cell) and the patch-size goal (271 added)"
r12_views_of_release_1v1,850c3b1,views and own checks of the 1.1 ECO,,,,,,,,"views' parasitics equal sign-off's (were +9.46% at ss); abstract equal to 1.0's; views check passes"
r13_release_1v1,e7b1455,full sign-off of both releases (make signoff --release from a clean clone),+0.159 (1.1) / +0.497 (1.0),0.000,+0.065 / +0.065,none,0,"43,182 / 43,021","588,140 / 585,420 (sign-off, no taps)","SIGNOFF PASS for both at the release bars, nothing open; own checks pass on both layouts; databases byte-identical to the project's"
r14_spare_cells,6086ef3,full sign-off of the 1.2 spare ECO (--record in the project),+0.174 (sign-off),0.000,+0.065 (sign-off),none,0,"43,840","595,043 (sign-off, no taps)","SIGNOFF PASS; 580 spares and 77 tie cells; 658 added, 0 removed, 0 resized, 368 nets rerouted; the third trial failed drc (6 contacts closer than ct.2 in spares with all inputs on one tie net)"
r15_three_releases,9ae1b58,full sign-off of the three releases (make signoff --release from a clean clone),+0.174 (1.2) / +0.159 (1.1) / +0.497 (1.0),0.000,+0.065 / +0.065 / +0.065,none,0,"43,840 / 43,182 / 43,021","595,043 / 588,140 / 585,420 (sign-off, no taps)","SIGNOFF PASS for all three at the release bars, nothing open; own checks pass on every layout; databases byte-identical to the project's; 40.9 minutes in all"
r16_acquisition_sweep,2e0024e,model: acquisition against SNR of releases 1.0 1.1 and 1.3; hand-over levels; loop figures and relock on 1.3,,,,,,,,"DR-26 reproduced at 11 points; 1.3 below 1.0 only at kp 10 6 dB one slot (14% against 34%) and kp 6 and 7 at 5 dB; levels 2048 1536 1024 no better; lock times up to 43% and 174% later than 1.0"
r17_metal_fix,2e0024e,full sign-off of the 1.3 metal-only fix (--record in the project),+0.150 (sign-off),0.000,+0.065 (sign-off),none,0,"43,840","595,043 (sign-off, no taps)","all checks pass but faults, whose copies lacked the 15.7 MB acquire traffic file; faults pass with needs set; 60 spares used, no cell added, removed, resized or moved, 134 nets rerouted; first trial had 3 nets over 0.75 ns"
r18_four_releases,3256294,full sign-off of the four releases (make signoff --release from a clean clone),+0.150 (1.3) / +0.174 (1.2) / +0.159 (1.1) / +0.497 (1.0),0.000,+0.065 / +0.065 / +0.065 / +0.065,none,0,"43,840 / 43,840 / 43,182 / 43,021","595,043 / 595,043 / 588,140 / 585,420 (sign-off, no taps)","SIGNOFF PASS for all four at the release bars, nothing open; own checks pass on every layout; databases byte-identical to the project's; 89.8 minutes, three sign-offs at a time; a first run with four at once ran out of memory"
r19_power_recovery,b97ae46,full sign-off of the first 1.4 layout (lane gate waits for samples),+0.709 (sign-off),0.000,+0.079 (sign-off),none,0,"44,185","597,920 (sign-off, no taps)","failed only record; 113.5 mW on the workload, 175.6 mW at full load against 1.3's 175.0"
r19_power_recovery,f505733,full sign-off of release 1.4 (--record in the project),+0.619 (sign-off),0.000,+0.041 (sign-off),none,0,"44,185","595,920 (sign-off, no taps)","SIGNOFF PASS; 110.0 mW on the workload (goal 135), logic 53.4 mW (goal 64), 171.9 mW at full load; port registers +36 ps at ss, +19 ps at ff"
r19_power_recovery,44de6e2,full sign-off of the five releases (make signoff --release from a clean clone),+0.619 (1.4) / +0.150 / +0.174 / +0.159 / +0.497,0.000,+0.041 / +0.065 / +0.065 / +0.065 / +0.065,none,0,"44,185 / 43,840 / 43,840 / 43,182 / 43,021","595,920 / 595,043 / 595,043 / 588,140 / 585,420 (sign-off, no taps)","SIGNOFF PASS for 1.4, 1.3, 1.1 and 1.0; 1.2's routing check killed for memory with three sign-offs side by side; databases byte-identical; own checks and routed equivalence pass; 86 minutes"
r19_power_recovery,44de6e2,full sign-off of release 1.2 again alone in the clean clone (--release),+0.174 (sign-off),0.000,+0.065 (sign-off),none,0,"43,840","595,043 (sign-off, no taps)","SIGNOFF PASS; routing passed with no other sign-off beside it"
r20_speed_grade,da291bb,release 1.4's routed layout timed at 10.0 ns (sign-off parasitics),-1.894,-1119.1,,,,"44,185",,"1,194 late ends, all in the datapath; no SRAM, port, clock gate or crossing end late"
r20_speed_grade,c36626b,study: release 1.4's RTL built for 10.0 ns to the trial clock tree,+0.428 (4_cts),0.000,+0.150 (4_cts),none,,"45,758","665,309 (flow, with taps)","global placement before repair -0.751 ns on 43 ends; no RTL change needed"
r20_speed_grade,c36626b,full sign-off of release 1.5 (--record in the project),+0.398 (sign-off),0.000,+0.079 (sign-off),none,0,"46,133","608,391 (sign-off, no taps)","SIGNOFF PASS at 10.0 ns; 9.61 ns also met (--only slack, +0.008); 140.0 mW on the workload, 205.6 mW at full load; own checks pass; 716 of 716 routed points proved"
r21_make_signoff,8181b92,make signoff from a clean clone (stopped in the sign-offs),,,,,,,,"builds 16 minutes, three side by side; 1.0 to 1.3 equal to signoff/routed.sha256 and 1.4 to run r19; stopped when the port-arrival fault run was found to pass on 1.5"
r21_make_signoff,1f00984,make signoff from a clean clone,+0.619 (1.4) / +0.398 (1.5),0.000,+0.041 / +0.079,none,0,"44,185 / 46,133","595,920 / 608,391 (sign-off, no taps)","SIGNOFF PASS for 1.4; 1.5 failed only record (its recorded figures came in a later commit); a bypass-copy mutant survived 1.5's twelve runs"
r21_make_signoff,f43488b,make signoff from a clean clone,+0.619 (1.4) / +0.398 (1.5),0.000,+0.041 / +0.079,none,0,"44,185 / 46,133","595,920 / 608,391 (sign-off, no taps)","SIGNOFF PASS for 1.4 and 1.5 at the release bars; 1.0 to 1.4 databases equal to their record; every own check and fault run as required; 63 minutes"
r22_compact_floorplan,6dc6b76,full flows of releases 1.4 and 1.5 from a clean clone,,,,,,,,"both databases equal their records (1.4 run r19's full hash, 1.5 run r21's prefix); full hashes added to signoff/routed.sha256"
r22_compact_floorplan,b1b8a82,global route of floorplan A (compact),+0.234,0.000,+0.150,"57 edges at detailed placement, 0 at the route stage",,"46,976","647,814","release 1.0's rows, 50 um gaps, 195 um west strip; clk 2.773 to 3.540 ns estimated"
r22_compact_floorplan,b1b8a82,global route of floorplan B (compact),+0.384,0.000,+0.150,"58 edges at detailed placement, 1,013 at the route stage",,,"651,013","rows turned, read face to the band; overflow along the south channel under lane 1's cfg"
r22_compact_floorplan,b1b8a82,global route of floorplan C (compact),+0.420,0.000,+0.150,0,,,"654,283","A with the channels screened to 20%; latest sink 3.320 ns at the trial tree"
r22_compact_floorplan,b1b8a82,global route of floorplan D (compact),+0.329,0.000,+0.150,"1 edge at the route stage",,,"649,913","C with 40 um gaps and a 235 um west strip"
r22_compact_floorplan,b1b8a82,global route of floorplan E (compact),+0.253,0.000,+0.150,0,,,"651,521","C with the strips clocked from the band; taken; latest sink 2.850 ns at the trial tree"
r22_compact_floorplan,b1b8a82,routed floorplan A (compact),+0.007 (ECO stage),,+0.105 (ECO stage),0,0,,,"clk 2.615 to 3.114 ns, skew 0.499 ns; hold buffers on the worst setup path"
r22_compact_floorplan,b1b8a82,routed floorplan E (release 1.6),+0.186 (ECO stage),,+0.077 (ECO stage),0,0,"47,103",,"clk 2.595 to 2.851 ns, skew 0.256 ns"
r23_compact_signoff,f624619,full sign-off of release 1.6 (--record in the project),+0.322 (sign-off),0.000,+0.054 (sign-off),none,0,"47,103","618,662 (sign-off, no taps)","SIGNOFF PASS at 10.0 ns in 3,998,792 um2; 9.68 ns also met (+0.002); 144.0 mW on the workload, 211.0 mW at full load, drop 0.70% at full load; own checks pass after the port-arrival comparison became a measurement; 716 of 716 routed points proved"
r24_make_signoff,a46243b,make signoff from a clean clone,+0.398 (1.5) / +0.322 (1.6),0.000,+0.079 / +0.054,none,0,"46,133 / 47,103","608,391 / 618,662 (sign-off, no taps)","SIGNOFF PASS for 1.5 and 1.6 at the release bars; 1.0 to 1.5 databases equal to their record; every own check and fault run as required; 56 minutes (builds 17, sign-offs 27, checks 12)"
r24_make_signoff,607729c,CI from a clean clone,,,,,,,,"make ci passed in 633 s with an empty HOME, release 1.6's placed-design checks included"
r25_sram_clock_cause,da315c3,release 1.6 rebuilt and its SRAM clock pins measured,,,,,,,,"1.6 database equal to run r24 (ae43e3c6...); 10 SRAM clock pins over 150 ps at tt, 194.0 ps worst; the slew check fails on it as it must"
r26_sram_clock_eco,e7f7ec1,first routed layout of release 1.7 (a copy at every listed pin),+0.322 (sign-off),0.000,+0.054 (sign-off),none,0,"47,113",,"every SRAM clock pin within 150 ps at tt, but the model's shortest clock tree path -80.4 ps at ss"
r26_sram_clock_eco,7dae1b6,release 1.7 (nine copies and one relief copy; --record),+0.322 (sign-off),0.000,+0.054 (sign-off),none,0,"47,113","618,872 (sign-off, no taps)","SIGNOFF PASS; SRAM clock pins 143.6 ps worst at tt; listed pins 21.9 to 147.7 ps earlier at ss; LEF equal to 1.6; port arrival -0.2 ps; model arcs within 39.9 ps; 144.0 mW, 211.1 mW at full load, drop 0.70%"
r27_make_signoff,7dae1b6,make signoff from a clean clone,+0.398 (1.5) / +0.322 (1.7),0.000,+0.079 / +0.054,none,0,"46,133 / 47,113","608,391 / 618,872 (sign-off, no taps)","SIGNOFF PASS for 1.5 and 1.7 at the release bars; 1.0 to 1.6 databases equal to their record; 1.7 equal to run r26; every own check and fault run as required; 49 minutes (builds 17, sign-offs 23, checks 9)"
r27_make_signoff,4444846,CI from a clean clone,,,,,,,,"make ci passed in 539 s with an empty HOME, release 1.7's lock, design and bench checks included"
r28_station_reset_case,817755d,release 1.6 and 1.7 rebuilt; case on RTL,,,,,,,,1.6 and 1.7 databases equal their record and run r26 after the machine's build folder was emptied; reset_station fails on release 1.7's RTL (OK at the first two ring edges after the fall) and passes with the patch
r29_station_reset_eco,not committed (on 772406f),release 1.8 first form (3 multiplexers),"-19.781 (shift, sign-off)",,+0.054,none,0,"47,113","618,872 (sign-off, no taps)",SIGNOFF FAIL on shift recovery from rst_n into the stations; a 50 ns shift bound then broke the 12.5 ns limit on maximum delays
r29_station_reset_eco,00299aa,"release 1.8 (six spares, test_mode term; --record)",+0.322 (sign-off),0.000,+0.053 (sign-off),none,0,"47,113","618,872 (sign-off, no taps)","SIGNOFF PASS; core reset window 13.284 ns at ss against 15 ns; LEF equal to 1.7; port arrival +0.3 ps; model arcs within 3.8 ps; 25 nets rerouted, 9 mask layers; equivalence 716 of 716"
r30_make_signoff,2a6c880,make signoff from a clean clone,+0.398 (1.5) / +0.322 (1.8),0.000,+0.079 / +0.053,none,0,"46,133 / 47,113","608,391 / 618,872 (sign-off, no taps)","SIGNOFF PASS for 1.5 and 1.8 at the release bars; 1.0 to 1.7 databases equal to their record; 1.8 equal to run r29; every own check and fault run as required; 120 minutes (builds 34, sign-offs 48, checks 38)"
r30_make_signoff,2a6c880,CI from a clean clone,,,,,,,,"make ci passed in 964 s with an empty HOME, release 1.8's lock, design and bench checks included"
r30_make_signoff,e4179d4,CI from a clean clone,,,,,,,,"make ci passed in 1,084 s with an empty HOME, the machine otherwise idle"
r31_station_reset_grades,4b63586,"release 1.9 first form (6 spares; --record, stopped)",,,,none,0,,"595,920 (sign-off, no taps)",order check FAIL in lane stations 1 and 2 at ss: 0.063 and 0.043 ns against 0.100 and 0.126 ns needed
r31_station_reset_grades,09d85e5,"release 1.10 first form (6 spares, bypass-branch taps; --record)",+0.398 (sign-off),0.000,+0.079 (sign-off),none,0,,"608,391 (sign-off, no taps)","SIGNOFF FAIL on slew: 4 pins over, 0.929 ns against 0.75 ns on the clkbuf_2 test_mode branch"
r31_station_reset_grades,734585d,"releases 1.9 (8 spares) and 1.10 (6 spares), --record",+0.619 / +0.397 (sign-off),0.000,+0.041 / +0.079 (sign-off),none,0,,"595,920 / 608,391 (sign-off, no taps)","SIGNOFF PASS for both; windows 9.269 and 10.409 ns at ss; order margins 0.410 and 0.392 ns at ss; LEF equal to 1.4 and 1.5; 32 and 28 nets rerouted, 9 mask layers; equivalence 716 of 716 each"
r32_release_signoff_grades,045a053,"releases 1.9 and 1.10 at the release bars (--release)",+0.619 / +0.397 (sign-off),0.000,+0.041 / +0.079 (sign-off),none,0,,"595,920 / 608,391 (sign-off, no taps)","SIGNOFF PASS for both; fault runs on releases 1.4 and 1.5 RTL failed the bench as required; 50 and 51 minutes"
r32_release_signoff_grades,ca1218d,CI from a clean clone,,,,,,,,"make ci passed in 1,087 s with an empty HOME, releases 1.9 and 1.10 lock, design and bench checks included"
r33_ring_reset_bench,3009318,"sources only: lock, design, bench, coverage, mutants",,,,,,,,"ring reset bench added as an extra bench of releases 1.0, 1.8, 1.9 and 1.10, all pass; with the stations' out_data reset to 1 coverage fails in all four and mutants in 1.0"
r33_ring_reset_bench,3009318,CI from a clean clone,,,,,,,,"make ci passed in 749 s with an empty HOME, the ring reset bench in the coverage and mutant runs of release 1.0"
