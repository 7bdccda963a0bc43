run,date,revision,stage reached,setup WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,SLVT %,note
base_run1,2026-12-25,6bc4d45,route (finish stopped),-205.1,-1008.6,-24.1,0,0,,28.4,"figures at global route; finish stopped on IR drop of 5.20% (VDD) and 5.42% (VSS) under default activity at SS"
base_run2,2026-12-25,65d08c6,route,-60.3,-62.6,7.7,0,0,13362,28.0,"router's extraction; refill gate enable from the north pin to the gate at the root, -126.6 ps after the tree; sign-off on it: setup -77.6 ps there, hold met, IR 0.29% on the workload"
base_run3,2026-12-25,65d08c6,route,0.8,0,6.5,0,0,13364,,"refill gate placed under refill_valid, +4.1 ps after the tree"
base_run4,2026-12-25,65d08c6,final,0.8,0,6.5,0,0,13404,,"finish reads the SPEF at every corner and judges IR at TT on the workload (0.31%); sign-off on it: setup -10.5 ps on port paths, 61 ports without a buffer, port skew 84 ps at SS"
base_run5,2026-12-25,65d08c6,route (finish stopped),11.4,0,5.6,0,0,13345,35.1,"budgets read again after estimates, 10 ps setup margin at route; finish stopped on the SLVT share"
base_run6,2026-12-25,65d08c6,route (finish stopped),-7.2,-37.5,6.4,0,0,12928,27.3,"SLVT barred for the whole route stage; finish stopped on 3 ports whose buffers repair had removed"
base_run8,2026-12-25,65d08c6,final,12.0,0,6.3,0,0,13131,28.7,"port buffers held, SLVT free again on extracted wires; IR 0.29%; 44 port registers over the port skew window at SS; input to the full sign-off"
base_signoff_1,2026-12-25,65d08c6,sign-off,19.0,0,5.2,0,0,12997,28.7,"whole sign-off on base_run8: 26 passed; failed structure (28 unread inputs), clocks (port skew 62.9 ps at SS) and record (no row yet); IR 0.27%"
base_signoff_2,2026-12-25,65d08c6,sign-off,19.0,0,5.2,0,0,12997,28.6,"second whole sign-off with --record: OPEN, 27 passed; only port skew of the store control registers open (62.9 ps at SS)"
base_run9,2026-12-25,65d08c6,final,10.6,0,7.4,0,0,13270,28.0,"store control flops held beside the request pins, macro clock buffers beside their leaves (flow 307cb4a); no port register over the window at any corner; sign-off on it: hold -1.3 ps into one macro pin"
base_run10,2026-12-25,65d08c6,final,10.6,0,7.4,0,0,13270,28.0,"pins placed from the frozen file; routed DEF identical to base_run9"
base_run11,2026-12-25,65d08c6,final,11.0,0,7.5,0,0,13351,23.6,"extraction with the platform's via resistance (flow 4484206); sign-off on it: PASS"
final_run1,2026-12-25,65d08c6,place,26.0,0,1.8,,,12608,,"final revision in the frozen die, starting utilization 54.84%; pins from the pin placer; figures after detailed placement, area at the start after the scan swap"
final_run2,2026-12-25,65d08c6,final,10.7,0,7.1,0,0,,25.5,"carried on from final_run1; 463 pins differ from the base; 94 port registers over the window at SS"
final_run3,2026-12-25,65d08c6,final,11.0,0,7.2,0,0,14779,27.0,"base floorplan's pins, via resistance; sign-off on it: only frozen failed, 31 scan pins moved by the stitch"
base_signoff_3,2026-12-25,65d08c6,sign-off,17.2,0,-1.3,0,0,13137,28.0,"whole sign-off on base_run9: FAIL on hold at one macro pin and on three stale pending rows; port skew met"
base_signoff_4,2026-12-25,65d08c6,sign-off,15.0,0,6.2,0,0,13351,23.6,"whole sign-off on base_run11: FAIL only on the stale pending rows, read when the run starts"
base_signoff_5,2026-12-25,65d08c6,sign-off,15.0,0,6.2,0,0,13351,23.6,"whole sign-off on base_run11 with nothing pending: SIGNOFF PASS, 28 passed"
final_signoff_1,2026-12-25,65d08c6,sign-off,12.2,0,7.1,0,0,14646,27.0,"whole sign-off on final_run3: FAIL, 28 passed; frozen pins failed on 31 scan pins"
base_run12,2026-12-25,65d08c6,final,10.2,0,7.3,0,0,13081,26.5,"pins frozen from base_run11's routed layout, scan pins included, and left in place by the stitch (flow f87b581); own checks pass, register skew 46.7 ps"
final_run4,2026-12-25,65d08c6,final,10.3,0,7.1,0,0,14998,26.4,"same flow as base_run12; routed pins equal the base's; own checks pass, register skew 63.1 ps"
base_signoff_6,2026-12-25,65d08c6,sign-off,12.3,0,7.3,0,0,12948,26.5,"whole sign-off on base_run12: SIGNOFF PASS, 28 passed; IR 0.33%, port skew 27.1 ps at SS"
final_signoff_2,2026-12-25,65d08c6,sign-off,17.4,0,7.0,0,0,14865,26.4,"whole sign-off on final_run4 with base_run12 as the frozen start: SIGNOFF PASS, 29 passed; IR 0.41%, port skew 39.1 ps at SS"
release_1,2026-12-26,65d08c6,sign-off (base),16.7,0,5.8,0,0,13563,,"make signoff from a clean clone of 34279e7: global placement differed from base_run12 (no SLVT mark in the clean folder); base FAIL on port skew 57.8 ps at SS and on the recorded figures; stopped in the final layout"
base_run13,2026-12-26,65d08c6,place (stopped),26.7,0,-3.0,,,,,"clean folder, SLVT free but its weak cells barred; global placement still differed from base_run12, stopped"
base_run14,2026-12-26,65d08c6,final,10.2,0,7.3,0,0,13081,26.5,"clean folder, SLVT and its weak cells free from the settings (flow f2fda60); routed DEF identical to base_run12"
final_run6,2026-12-26,65d08c6,final,10.3,0,7.1,0,0,14998,26.4,"clean folder, flow f2fda60; routed DEF identical to final_run4"
release_2,2026-12-26,65d08c6,sign-off (both),12.3,0,7.3,0,0,12948,26.5,"make signoff from a clean clone of 6ffc7cb: base and final SIGNOFF PASS with the recorded figures matched, own checks pass on both; final setup +17.4 ps, hold +7.0 ps"
base_clock1,2026-12-26,65d08c6,clock (trial),0.9,0,5.4,,,,,"clock stage alone on the base_run12 placement with the macros left on the clock net: macros estimated at 460 to 481 ps against registers at 457 to 480 ps at SS"
base_run15,2026-12-26,65d08c6,final,12.0,0,7.2,0,0,13232,24.7,"flow cd37426, macros balanced by the tree builder: skew over registers and macros 62.6 ps at SS (was 227.9), hold buffers 4,079 at the clock stage and 4,279 at routing"
final_run7,2026-12-26,65d08c6,final,10.4,0,7.6,0,0,14255,29.1,"flow cd37426: skew over registers and macros 69.1 ps at SS (was 333.5), hold buffers 4,919 and 4,514 (were 9,566 and 6,553)"
final_signoff_3,2026-12-26,65d08c6,sign-off,12.1,0,7.5,0,0,14255,29.1,"whole sign-off on final_run7 with --record: SIGNOFF PASS, 29 passed, frozen holds V7 to M9 too; IR 0.27%, port skew 29.4 ps"
base_signoff_7,2026-12-26,65d08c6,sign-off,15.0,0,7.3,0,0,13232,24.7,"whole sign-off on base_run15 with --record: SIGNOFF PASS, 28 passed; IR 0.28%, port skew 19.2 ps"
base_run16,2026-12-26,65d08c6,final,12.0,0,7.2,0,0,13232,24.7,"flow with the router's own commands behind hooks in tools/: routed DEF identical to base_run15"
final_run8,2026-12-26,65d08c6,final,10.4,0,7.6,0,0,14255,29.1,"flow with the router's own commands behind hooks in tools/: routed DEF identical to final_run7"
base_eco1,2026-12-26,65d08c6,ECO,16.0,0,7.3,0,0,,24.7,"make layout-eco with eco/timing_repair.tcl on a copy of base_run16, sign-off parasitics: nothing to fix, 260 hold pads added and 23 resized, 669 nets rerouted; slack, electrical, routing and drc pass"
release_3,2026-12-26,65d08c6,sign-off (both),15.0,0,7.3,0,0,13232,24.7,"make signoff SIGNOFF_ARGS=--release from a clean clone of f166069: routed DEFs identical to base_run16 and final_run8; final SIGNOFF PASS (30 passed) with the record check; the base sign-off refused an output folder written by a leftover run and was run again by the same command in the clone: SIGNOFF PASS (29 passed); own checks pass on both; final setup +12.1 ps, hold +7.5 ps"
trial1,2026-12-26,3bf8ee9,final,,,,,,,,"macro gates ICGx4, moved beside their pins at the clock stage; chains in leaf order; hold cells HB1xp67 to HB4xp67: hold buffers 3,482 (base) and 3,965 (final); base port skew 59.8 ps at SS in the finish stage (18 port registers in channel X); final passed the finish stage at +10.4 / +6.9 ps"
trial2,2026-12-26,3bf8ee9,final,,,,,,,,"base: gates held before the first global placement, legalized among unplaced cells into one cluster in the centre channel; discarded"
trial3,2026-12-26,3bf8ee9,final,,,,,,,,"gates and store control flops held, placement started again: base port skew 22.1 ps, 4,022 hold buffers; final missed setup by 52.3 ps at the refill gate enable"
trial4,2026-12-26,3bf8ee9,final,,,,,,,,"placement refined around the held cells: finish stage base +14.0 / +5.7 ps, final +10.5 / +2.3 ps; sign-off of base: hold -6.0 ps on 11 write-data inputs of the macros"
trial5,2026-12-26,3bf8ee9,final,19.7,0,6.0,,,,,"BUFx12 behind each macro gate taken out: 3,928 and 3,167 hold buffers; sign-off of base: hold -9.3 ps on 15 write-data inputs where the flow read +6.0 ps"
trial6,2026-12-26,3bf8ee9,route,18.9,0,5.8,,,,,"route stage of base only: 16 ps macro hold guard in every repair gave 4,172 hold buffers; on extracted wires only, the pads of 6 registers were taken out"
trial7,2026-12-26,3bf8ee9,final,13.9,0,5.3,,,,28.3,"flow f528945 before its log lines for moved pads: sign-off of base passed every check but record (setup +15.2 ps, hold +7.1 ps); routed DEF files identical to base_run17 and final_run9"
base_run17,2026-12-26,3bf8ee9,final,13.9,0,5.3,0,0,12454,28.3,"flow f528945 (release 1.1): 3,701 hold buffers (8,361 in base_run16), skew 57.4 ps, macro clock slew 77.9 ps at SS; finish-stage hold includes the 16 ps guard at the macro clock pins"
final_run9,2026-12-26,3bf8ee9,final,15.5,0,7.0,0,0,13852,30.7,"flow f528945 (release 1.1): 3,564 hold buffers (9,445 in final_run8), skew 52.7 ps, macro clock slew 77.8 ps at SS"
base_signoff_8,2026-12-26,3bf8ee9,sign-off,15.2,0,7.1,0,0,12454,28.3,"whole sign-off on base_run17 with --record: SIGNOFF PASS, 28 passed; IR 0.27%, port skew 25.5 ps, power_mw 92.3 (56.3 by the view)"
final_signoff_4,2026-12-26,3bf8ee9,sign-off,20.9,0,7.8,0,0,13852,30.7,"whole sign-off on final_run9 with --record: SIGNOFF PASS, 29 passed, frozen 8 of 8; IR 0.28%, port skew 22.6 ps, power_mw 98.5 (62.5 by the view)"
release_4,2026-12-26,3bf8ee9,sign-off (both),15.2,0,7.1,0,0,12454,28.2,"make signoff SIGNOFF_ARGS=--release from a clean clone of d91ea6e, 81 minutes: routed DEFs identical to base_run17 and final_run9; SIGNOFF PASS for base (29 passed) and final (30 passed) with the record check; hand-off checks and own checks pass on both; final setup +20.9 ps, hold +7.8 ps"
release_5,2026-12-26,65d08c6,sign-off (both),15.0,0,7.3,0,0,13232,24.7,"release 1.0 still builds: make signoff SIGNOFF_ARGS=--release from a clean clone of f166069 after release_4, 80 minutes: routed DEFs identical to base_run16 and final_run8; SIGNOFF PASS for base (29 passed) and final (30 passed) with its own record check; own checks pass"
base_eco1_1,2026-12-26,1b8a12f,ECO (10_eco),13.0,0,7.2,0,0,12477,28.2,"ECO 1 on base_run17 (flow 1e86e24): 125 gates, 21 flops and 95 tap buffers added, 37 cells removed, 0 moved or resized; 368 nets touched, 422 rerouted; figures from the finish stage's extraction"
final_eco1_1,2026-12-26,1b8a12f,ECO (10_eco),14.7,0,8.0,0,0,13875,30.6,"ECO 1 on final_run9 (flow 1e86e24): 121 gates, 21 flops and 98 tap buffers added, 34 cells removed, 0 moved or resized; 382 nets touched, 429 rerouted"
final_eco1_signoff_1,2026-12-26,1b8a12f,sign-off,20.9,0,7.8,0,0,13875,30.6,"whole sign-off of jpp_slice_eco1-final on final_eco1_1 with --record: SIGNOFF PASS, 29 passed; frozen 11 of 11, 240 added, 34 removed, 0 moved or resized, 463 nets rerouted; power_mw 98.53; skew 52.9 ps (own check)"
base_eco1_signoff_1,2026-12-26,1b8a12f,sign-off,14.3,0,7.1,0,0,12477,28.2,"whole sign-off of jpp_slice_eco1-base on base_eco1_1 with --record: SIGNOFF PASS, 29 passed; frozen 11 of 11, 241 added, 37 removed, 0 moved or resized, 459 nets rerouted; power_mw 92.36; skew 57.5 ps (own check)"
release_6,2026-12-26,1b8a12f,sign-off (four levels),14.3,0,7.1,0,0,12477,28.2,"make signoff SIGNOFF_ARGS=--release from a clean clone of 1ee9ced, 124 minutes: routed DEFs identical to base_run17, final_run9, base_eco1_1 and final_eco1_1; SIGNOFF PASS for base (28 passed), final (29), eco1-base (29) and eco1-final (29) with the record check; hand-off checks and own checks pass on all four; a clone of d91ea6e rebuilt both release 1.1 layouts beside it to the same DEFs"
base_spare_1,2026-12-26,0668416,spare islands (11_spare),14.1,0,7.1,0,0,12624,27.7,"spare stage on base_eco1_1: 55 islands, 1,384 spare cells (1.57% of 87,964), farthest standard cell 18.4 um from a spare; 166 tie nets routed on M2-M3 with every other net held, 0 violations; only the tie nets differ from 10_eco; DEF f6d7b977 recorded"
final_spare_1,2026-12-26,0668416,spare islands (11_spare),20.9,0,7.8,0,0,14033,30.1,"spare stage on final_eco1_1: 59 islands, 1,484 spare cells (1.50% of 98,605), farthest standard cell 18.4 um from a spare; 178 tie nets routed on M2-M3 with every other net held, 0 violations; only the tie nets differ from 10_eco; DEF d47dc894 recorded"
spare_base_signoff_1,2026-12-26,0668416,sign-off,14.1,0,7.1,0,0,12624,27.7,"whole sign-off of jpp_slice_spare-base on base_spare_1 with --record: SIGNOFF PASS, 29 passed; frozen 11 of 11, 0 cells moved, resized or removed, 166 nets rerouted; equiv and rtl with no entry for the spares; power_mw 92.36; own checks 6 of 6 and the spare check pass (skew 57.5 ps)"
spare_final_signoff_1,2026-12-26,0668416,sign-off,20.9,0,7.8,0,0,14033,30.1,"whole sign-off of jpp_slice_spare-final on final_spare_1 with --record: SIGNOFF PASS, 29 passed; frozen 11 of 11, 0 cells moved, resized or removed, 178 nets rerouted; power_mw 98.54; own checks 6 of 6 and the spare check pass (skew 52.9 ps)"
base_eco2_1,2026-12-26,7c6af6d,ECO 2 in metal (12_eco2),14.0,0,7.1,0,0,12624,27.7,"ECO 2 on base_spare_1: 15 cells of the copy's cones mapped onto 24 spare gates, with the spare flop, 3 launching and 3 channel buffers and 2 repeaters 33 spares used; no cell added, moved, resized or removed; 94 nets routed with every other net held, 0 violations, clknet_leaf_5__017213_ the only clock net; macro gate net +131.6 ps at SS"
final_eco2_1,2026-12-26,7c6af6d,ECO 2 in metal (12_eco2),21.0,0,7.8,0,0,14033,30.1,"ECO 2 on final_spare_1: 13 cells mapped onto 25 spare gates, 34 spares used; no cell added, moved, resized or removed; 96 nets routed with every other net held, 0 violations, clknet_leaf_3__018244_ the only clock net; macro gate net +69.9 ps at SS"
eco2_base_signoff_1,2026-12-26,b4f3683,sign-off,14.0,0,7.1,0,0,12624,27.7,"whole sign-off of jpp_slice_eco2-base on base_eco2_1 with --record: SIGNOFF PASS, 29 passed; frozen 11 of 11 with base_layers, 0 added, removed, moved or resized, 94 nets rerouted; coverage 100% and 99.5%, mutants 28 of 30 (control survivor 95 caught by the gating bench); power_mw 92.37; own checks 6 of 6 (skew 57.5 ps)"
eco2_final_signoff_1,2026-12-26,b4f3683,sign-off,21.0,0,7.8,0,0,14033,30.1,"whole sign-off of jpp_slice_eco2-final on final_eco2_1 with --record: SIGNOFF PASS, 29 passed; frozen 11 of 11 with base_layers, 0 added, removed, moved or resized, 96 nets rerouted; coverage 100% and 99.5%, mutants 28 of 30; power_mw 98.55; own checks 6 of 6 (skew 52.5 ps)"
release_7,2026-12-27,6f3f139,sign-off (eight levels),14.0,0,7.1,0,0,12624,27.7,"make signoff SIGNOFF_ARGS=--release from a clean clone of 6f3f139 beside the locked limits: routed DEFs identical to base_run17, final_run9, base_eco1_1, final_eco1_1, base_spare_1, final_spare_1, base_eco2_1 and final_eco2_1; SIGNOFF PASS at all eight levels with lock and record checks, own checks and hand-off checks passing; first pass 272 minutes, stopped by a full disk in the eco2-final sign-off, which release_7b ran again in the same clone (29 minutes); figures of eco2-base; a clone of 1ee9ced rebuilt both 9_final and both 10_eco layouts beside it to the same DEFs"
base_run18,2026-12-27,dc95af0,final,3.7,0,5.6,0,0,,26.9,"release 2.0 base (flow 5de0657): 2.0 RTL, 71,223 synthesized cells, starting utilization 49.03% (49.8% with the spares' 173 um2); 64 spare islands with 1,660 cells placed as FIRM after the first global placement; 3,760 hold buffers at the clock and route stages; first global route: channel X 348 overflowing gcells, die 926; routed with no violation"
final_run10,2026-12-27,dc95af0,final,10.4,0,6.6,0,0,,25.6,"release 2.0 final (flow 5de0657): 84,441 synthesized cells, starting utilization 56.40% (57.2% with the spares); 64 islands, 1,662 spare cells; 3,175 hold buffers at the clock and route stages; routed with no violation"
base_hold_1,2026-12-27,dc95af0,route,-28.5,-2664.8,5.1,,,,,"base_run18 with each read mux cell held level with its read data after the first global placement: channel X 85 overflowing gcells at the first global route (348), die 210 (926); setup -28.5 ps after the route stage against +15.1 ps; not adopted (runs/channel_x.rst)"
trial_1200_1,2026-12-27,dc95af0,route,-40.5,-11172.8,7.1,,,,,"1200 MHz trial of the 2.0 base RTL (flow f158f8d, constraints/trial_1200): 1,731 endpoints below 0 and 1,457 below -50 ps before placement repair, none after it, 621 below 0 and none below -50 ps routed; finish stopped on SLVT 37.7% (runs/trial_1200.rst)"
release13_rebuild_1,2026-12-27,6f3f139,ECO 2 (12_eco2),,,,,,,,"make release13-layouts: release 1.3 rebuilt from its commit in build/release_1_3/tree; all eight routed DEF files and both ECO 2 netlists equal runs/release_1_3_sums.txt"
proof_base_1,2026-12-27,dc95af0,proof,,,,,,,,"make equiv-release13 on base: 2.0 RTL with generation 0 equals release 1.3's 12_eco2.v, exit 0 in 111 s; pairing 12,626 registers and 24 clock gates, none unpaired, 55 unused spares (runs/proof_2_0.rst)"
proof_final_1,2026-12-27,dc95af0,proof,,,,,,,,"make equiv-release13 on final: exit 0 in 64 s; pairing 13,657 registers and 24 clock gates, none unpaired, 59 unused spares"
base_signoff_9,2026-12-27,dc95af0,sign-off,2.2,0,7.3,0,0,12932,26.8,"whole sign-off of jpp_slice-base on base_run18 (flow 5de0657): 29 passed, failed record only (release 1.3's figures in runs/signoff.csv, five new bench figures); frozen 8 of 8 against release 1.3's base floorplan; own checks 7 of 7 with the spare and frozen-design checks; negative runs 14 of 14"
final_signoff_5,2026-12-27,dc95af0,sign-off,16.0,0,7.8,0,0,14382,25.5,"whole sign-off of jpp_slice-final on final_run10 with --record: SIGNOFF PASS, 29 passed; skew 69.3 ps; own checks 7 of 7"
base_signoff_10,2026-12-27,dc95af0,sign-off,2.2,0,7.3,0,0,12932,26.8,"whole sign-off of jpp_slice-base on base_run18 with --record: SIGNOFF PASS, 29 passed; figures as base_signoff_9"
release_8,2026-12-27,dc95af0,sign-off (both),2.2,0,7.3,0,0,12932,26.8,"make signoff SIGNOFF_ARGS=--release from a clean clone of 02278a5 beside the locked limits, one make call of 114 minutes: base and final SIGNOFF PASS, 30 passed each with lock, frozen and record; own checks 7 of 7 on both; routed DEFs identical to base_run18 and final_run10, layout-sums passing"
trial_timing_1,2026-12-27,418efaf,route (sign-off timing),-31.8,-6764,7.2,,,,,"sign-off's timing group at the 1200 MHz limits on the routed layout of trial_1200_1: 510 of 29,985 endpoints miss at SS, refill gate enable -25.2 ps, port registers within 24.3 ps of the mean, 2 slew misses at SS (runs/trial_1200.rst)"
trial_1200_2,2026-12-27,418efaf,route,-16.4,,6.8,,,,42.7,"1200 MHz trial rebuilt from main (graded constraints, generation 2): 165 endpoints below 0 and none below -50 ps routed on the flow's extraction; 4,090 hold buffers; finish not run, SLVT 42.7% (runs/trial_1200.rst)"
trial_timing_2,2026-12-27,418efaf,route (sign-off timing),-10.5,-67.1,7.1,,,,,"sign-off's timing group at the 1200 MHz limits on trial_1200_2: 18 endpoints miss at SS in four groups, port registers 47.3 ps from the mean at SS (6 over 41.7), slew clean, refill gate enable +22.1 ps (runs/trial_1200.rst)"
main_base_1,2026-12-27,f8d2cbd,sign-off (base),24.9,0,7.3,,0,12778,31.0,"make signoff SIGNOFF_LEVELS=base on a clean clone of main (generation 2, graded constraints at 1066.7 MHz): 28 of 29 sign-off checks passed, record failed on setup (+24.9 against the recorded +2.2 ps); own checks 7 of 7; 3,127 hold buffers; routed DEF differs from release 2.0's record (runs/generation_2.rst)"
main_base_power_g1200_1,2026-12-27,f8d2cbd,sign-off power (base),,,,,,,,"power and ir of jpp_slice_g1200-base on main_base_1: both passed, workload at 0.8333 ns, 104.4 mW at TT, drop 0.30% (runs/generation_2.rst)"
