run,commit,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
01,c1d5783,2026-12-23,synthesis,0.000,0.000,,unknown,,8033.1,29107,L0_SLOTS 256 trial; synthesis estimate
01b,c1d5783,2026-12-23,synthesis,0.005,0.000,,unknown,,8329.2,31266,L0_SLOTS 384 trial; chosen
02,91cee4e,2026-12-23,placement,0.0175,0.000,-0.0097,unknown,,4889.4,33710,first placement; ideal clocks; due-slot search +93.3 ps
03,55562c2,2026-12-23,signoff timing and layout,-0.042,-0.042,0.010,unknown,0,6245.4,39574,first route; shift misses hresetn to ahb_hreadyout; port buffers missing; clock slew 142 ps at TT from macros on leaves
04,55562c2,2026-12-23,signoff timing,0.004,0.000,0.005,unknown,0,,,repair in both modes on the routed database; shift repair first slowed func to -0.287 ns; clocks still fail
05,55562c2,2026-12-23,final,0.015,0.000,0.011,unknown,0,,,own buffer for each macro clock and ICGx3 gates; clock report passes in both modes at SS TT FF
06,2ada3af,2026-12-24,signoff,0.005,0.000,0.010,unknown,0,6348.9,40313,whole run; all but IR pass (VDD 7.09% and VSS 5.32% against 3%); own clock report fails at 18 leaf-buffer inputs (72.7 ps at SS)
07,3e3b07e,2026-12-24,signoff,0.0023,0.000,0.0104,unknown,0,6356.8,40404,whole run; M8/M9 straps at 10.8 um and feed at the block's supply pins: IR 1.06%; clock wire buffered every 60 um: tree pins 54.7 ps at SS; electrical fails on 13 scan_en tree pins (359 ps)
08,3e3b07e,2026-12-24,signoff,0.0023,0.000,0.0104,unknown,0,,,"20% slew margin in the routed repair; same 13 pins, so the repair never saw the scan_en tree (case analysis); whole run stopped after the electrical result"
09,b98ee7c,2026-12-24,signoff,0.0023,0.000,0.0104,unknown,0,6357.1,40409,"whole run; test-input trees repaired; every check passes, failures only on two stale pending rows; own checks pass"
10,00ea78b,2026-12-24,signoff,0.0023,0.000,0.0104,unknown,0,6357.1,40409,whole run of run 09's layout with the pending list empty: SIGNOFF PASS (29 passed); own checks pass
11,578d2a3,2026-12-24,signoff,0.0523,0.000,0.0083,unknown,0,6303.7,39687,"base rebuilt with the test inputs free in the flow, resets constant in shift and the search reserve held; every check passes but record (figures moved); own checks pass"
12,d2c7624,2026-12-24,signoff,0.0523,0.000,0.0083,unknown,0,6303.7,39687,base from a clean clone with an empty build and --record: SIGNOFF PASS twm (28 passed); figures recorded; own checks pass
13,d2c7624,2026-12-24,eco,0.0523,0.000,0.0083,unknown,0,6320.6,39840,"early-release ECO on run 12's routed base (173 cells added, 20 removed, 0 moved, 379 nets routed again) with --record: SIGNOFF PASS twm_eco (29 passed); own checks pass"
14,db43956,2026-12-24,signoff,0.0523,0.000,0.0083,unknown,0,6303.7,39687,"release 1.0 base from a clean clone with an empty build and --release: SIGNOFF PASS twm (29 passed, record included); own checks pass"
15,db43956,2026-12-24,eco,0.0523,0.000,0.0083,unknown,0,6320.6,39840,"release 1.0 early-release ECO on run 14's base with --release: SIGNOFF PASS twm_eco (30 passed, record included); own checks pass; ECO netlist proved equivalent"
16,45a2b3c,2026-12-24,drc,,,,unknown,0,,,DRC alone on both released layouts with the default draw and seeds 1 to 5: every run passes with 0 judged markers; the reports do not name the 38 windows read in each run; whole-die stand-in in runs/16_drc_windows.rst
17,a231f5f,2026-12-24,signoff,0.0523,0.000,0.0083,33,0,6303.7,39687,"release 1.1 base from a clean clone with an empty build and --release: SIGNOFF PASS twm (29 passed, record included); own checks pass; DEF identical to run 14"
18,a231f5f,2026-12-24,eco,0.0523,0.000,0.0083,unknown,0,6320.6,39840,"release 1.1 early-release ECO on run 17's base with --release: SIGNOFF PASS twm_eco (30 passed, frozen now with M8/M9 and vias); own checks with the supply comparison pass; ECO netlist proved equivalent; DEF identical to run 15"
19,4a3cd5d,2026-12-24,drc,,,,unknown,0,,,"whole-die DRC window by window with the platform's deck: base and early release 190 of 190 windows, compact derivative 162 of 162, every marker in a stock rule; a planted M2.S.6 error fails"
20,9594308,2026-12-24,signoff,0.0578,0.000,0.0101,21,0,6339.7,40300,compact derivative 172.26 x 86.13 um: second floorplan (macro pin edges 1.0 um clear of M5 straps) routes clean; every sign-off check but record passes; own checks pass
21,978bb88,2026-12-24,signoff,0.0578,0.000,0.0101,21,0,6339.7,40300,compact derivative from a fresh clone with an empty build and --record: SIGNOFF PASS twm_compact (28 passed); figures recorded; own checks pass; DEF identical to run 20 (34 minutes)
22,aa4cef9,2026-12-24,signoff,0.0578,0.000,0.0101,21,0,6339.7,40300,"release 1.2 compact derivative from a fresh clone with an empty build and --release: SIGNOFF PASS twm_compact (29 passed, record included); own checks pass; DEF identical to runs 20 and 21"
23,aa4cef9,2026-12-24,signoff,0.0523,0.000,0.0083,33,0,6303.7,39687,release 1.2 base in the same clone and build as run 22 with --release: SIGNOFF PASS twm (29 passed); own checks pass; DEF identical to runs 14 and 17
24,aa4cef9,2026-12-24,eco,0.0523,0.000,0.0083,unknown,0,6320.6,39840,release 1.2 early-release ECO on run 23's base with --release: SIGNOFF PASS twm_eco (30 passed); own checks with the supply comparison pass; DEF identical to runs 15 and 18
25,d14a05e,2026-12-25,timing,-0.0956,-10.407,0.0291,unknown,,,,base final layout of run 23 (DEF 76b61edc) timed at 1.0 ns by group with the grade's constraints; due-slot search 13.2 ps against its 60 ps reserve; timing-groups fails as it must
26,d14a05e,2026-12-25,final,0.0247,0.000,0.0100,4,0,6336.5,40901,speed grade attempt 1: synthesis at 1.0 ns with the derate in its estimate and high effort; placement +47.6 ps global route +24.6 ps; token loop +43.9 ps; due-slot search 104.5 ps; own checks pass; first sign-off on the layout before the recorded pins: 28 passed and record failed (no rows yet)
27,acfa44d,2026-12-25,signoff,0.0312,0.000,0.0106,4,0,6336.5,40901,speed grade from a fresh clone with an empty build and --record: SIGNOFF PASS twm_1g (28 passed); 16 figures recorded; own checks pass; DEF 4deb5097 as in run 26
28,d7c5896,2026-12-25,signoff,0.0312,0.000,0.0106,4,0,6336.5,40901,"release 1.3 speed grade from a fresh clone with an empty build and --release: SIGNOFF PASS twm_1g (29 passed, record included); own checks pass; whole-die DRC 190 of 190 windows, 0 judged; DEF identical to run 27"
29,d7c5896,2026-12-25,signoff,0.0578,0.000,0.0101,21,0,6339.7,40300,release 1.3 compact derivative in the same clone and build as run 28 with --release: SIGNOFF PASS twm_compact (29 passed); own checks pass; DEF identical to runs 20 to 22
30,d7c5896,2026-12-25,signoff,0.0523,0.000,0.0083,33,0,6303.7,39687,"release 1.3 base in the same clone and build with --release: SIGNOFF PASS twm (29 passed); own checks pass; DEF identical to runs 14, 17 and 23"
31,d7c5896,2026-12-25,eco,0.0523,0.000,0.0083,unknown,0,6320.6,39840,"release 1.3 early-release ECO on run 30's base with --release: SIGNOFF PASS twm_eco (30 passed); own checks with the supply comparison pass; patch applied without offset; DEF identical to runs 15, 18 and 24"
32,d7c5896,2026-12-25,measure,0.0523,0.000,0.0083,unknown,0,6303.7,39687,"base power by group and instance from run 30 (98.62 mW, macros' Liberty power 50.82 mW) and each macro port's accesses and clock edges in the sustained workload (16.7% of 840,756 edges carry an access)"
33,8814ec2,2026-12-25,final,0.0517,0.000,0.0105,26,,6495.4,41471,"low-power revision attempt 1, gated macro clocks: 55.72 mW against the goal of 75.0; sign-off's layout, timing and power checks pass (--only); 648 spares in 45 islands"
34,e099ac8,2026-12-25,signoff,0.0312,0.000,0.0106,4,0,6336.5,40901,"release 1.4 speed grade from a fresh clone with an empty build and --release: SIGNOFF PASS twm_1g (29 passed); own checks pass; DEF identical to runs 26 to 28"
35,e099ac8,2026-12-25,signoff,0.0578,0.000,0.0101,21,0,6339.7,40300,"release 1.4 compact derivative in the same clone and build with --release: SIGNOFF PASS twm_compact (29 passed); own checks pass; DEF identical to runs 20 to 22 and 29"
36,e099ac8,2026-12-25,signoff,0.0523,0.000,0.0083,33,0,6303.7,39687,"release 1.4 base in the same clone and build with --release: SIGNOFF PASS twm (29 passed); own checks pass; DEF identical to runs 14, 17, 23 and 30"
37,e099ac8,2026-12-25,eco,0.0523,0.000,0.0083,unknown,0,6320.6,39840,"release 1.4 early-release ECO on run 36's base with --release: SIGNOFF PASS twm_eco (30 passed); own checks with the supply comparison pass; patch applied without offset; DEF identical to runs 15, 18, 24 and 31"
38,024d6f0,2026-12-25,signoff,0.0517,0.000,0.0105,26,0,6495.4,41471,"release 1.4 low-power revision with --record in the clone and build of runs 34 to 37, build/lp empty: SIGNOFF PASS twm_lp (28 passed); 16 figures recorded (commit a930ac5); own checks pass; DEF 76e7df9b as in run 33"
39,a930ac5,2026-12-25,signoff,0.0517,0.000,0.0105,26,0,6495.4,41471,"release 1.4 low-power revision with --release in the same clone and build: SIGNOFF PASS twm_lp (29 passed, record and power goal included, 55.72 mW); own checks pass; whole-die DRC 190 of 190 windows, 0 judged; DEF identical to run 38"
40,b1cccbd,2026-12-25,trace,,,,unknown,,,,"low-power layout's 1,463 extra hold buffers traced: mostly the placement draw (seeds 1 to 3: base 3,709 to 4,159, low power 3,965 to 5,172; no spares 5,159), +539 on scan hops across leaves and +773 on the pass-through's input registers; re-stitching by leaf after the tree left 3,772 in a trial"
41,cdafb47,2026-12-25,eco,0.0516,0.000,0.0105,unknown,0,6495.4,41471,"metal-only early-release change on the low-power layout, four attempts: setup at SS -467.7, -283.6 and -555.5 ps, then +25.1 ps on the flow's extraction with the spares annealed by estimated slack; 153 of 648 spares used, 0 cells changed; sign-off's frozen, equiv, rtl, slack and electrical checks pass with --only"
42,6ba5423,2026-12-25,signoff,0.0312,0.000,0.0106,4,0,6336.5,40901,"release 1.5 speed grade from a fresh clone with an empty build, the new bench and --release: SIGNOFF PASS twm_1g (29 passed), mutant 22 caught (29 of 30); own checks pass; DEF identical to runs 28 and 34"
43,6ba5423,2026-12-25,signoff,0.0578,0.000,0.0101,21,0,6339.7,40300,"release 1.5 compact derivative in the same clone and build with --release: SIGNOFF PASS twm_compact (29 passed); own checks pass; DEF identical to runs 22, 29 and 35"
44,6ba5423,2026-12-25,signoff,0.0523,0.000,0.0083,33,0,6303.7,39687,"release 1.5 base in the same clone and build with --release: SIGNOFF PASS twm (29 passed); own checks pass; DEF identical to runs 30 and 36"
45,6ba5423,2026-12-25,eco,0.0523,0.000,0.0083,unknown,0,6320.6,39840,"release 1.5 early-release ECO on run 44's base with --release: SIGNOFF PASS twm_eco (30 passed); own checks pass; both patches applied without offset; DEF identical to runs 31 and 37"
46,6ba5423,2026-12-25,signoff,0.0517,0.000,0.0105,26,0,6495.4,41471,"release 1.5 low-power revision in the same clone and build with --release: SIGNOFF PASS twm_lp (29 passed, record and power goal included, 55.72 mW); own checks pass; DEF identical to runs 33, 38 and 39"
47,beecbe0,2026-12-25,eco,0.0516,0.000,0.0105,unknown,0,6495.4,41471,"release 1.5 metal-only change with --record in the clone and build of runs 42 to 46, build/lp_eco empty: SIGNOFF PASS twm_lp_eco (29 passed); 16 figures recorded (commit 03938dc); own checks pass but the mask comparison, mended in fb51c30; DEF 85da6312 as in the working checkout"
48,03938dc,2026-12-25,eco,0.0516,0.000,0.0105,unknown,0,6495.4,41471,"release 1.5 metal-only change with --release in the same clone and build: SIGNOFF PASS twm_lp_eco (30 passed, record, frozen and goals included, 55.73 mW); own checks pass, masks M1 to M7 and V1 to V6; whole-die DRC 190 of 190 windows, 0 judged; DEF identical to run 47"
49,3406c83,2026-12-25,signoff,0.0555,0.000,0.0108,23,0,6633.8,43636,"twm_rf64 working layout, sign-off in four parts with --only: every check passes once the level reads copies of the base constraints (sdc failed on the base derate naming fakeregfile_128x64); power 87.18 mW, die 21387 um2; clock tree needed a buffer a macro (trials 1 to 5)"
50,8868d0c,2026-12-25,signoff,0.0312,0.000,0.0106,4,0,6336.5,40901,"release 1.6 speed grade from a fresh clone with an empty build and --release: SIGNOFF PASS twm_1g (29 passed); own checks pass; DEF 4deb5097 identical to runs 28, 34 and 42"
51,8868d0c,2026-12-25,signoff,0.0578,0.000,0.0101,21,0,6339.7,40300,"release 1.6 compact derivative in the same clone and build with --release: SIGNOFF PASS twm_compact (29 passed); own checks pass; DEF 9b596102 identical to runs 22, 29, 35 and 43"
52,8868d0c,2026-12-25,signoff,0.0523,0.000,0.0083,33,0,6303.7,39687,"release 1.6 base in the same clone and build with --release: SIGNOFF PASS twm (29 passed); own checks pass; DEF 76b61edc identical to runs 30, 36 and 44"
53,8868d0c,2026-12-25,eco,0.0523,0.000,0.0083,unknown,0,6320.6,39840,"release 1.6 early-release ECO on run 52's base with --release, shared route opening and Liberty reader: SIGNOFF PASS twm_eco (30 passed); own checks pass; both patches applied without offset; DEF 7586ca90 identical to runs 31, 37 and 45"
54,8868d0c,2026-12-25,signoff,0.0517,0.000,0.0105,26,0,6495.4,41471,"release 1.6 low-power revision in the same clone and build with --release: SIGNOFF PASS twm_lp (29 passed, record and power goal included, 55.72 mW); own checks pass; DEF 76e7df9b identical to runs 33, 38, 39 and 46"
55,8868d0c,2026-12-25,eco,0.0516,0.000,0.0105,unknown,0,6495.4,41471,"release 1.6 metal-only change in the same clone and build with --release, shared route opening and Liberty reader, no exchange step: SIGNOFF PASS twm_lp_eco (30 passed, 55.73 mW); own checks pass with the two renamed-flop bad cases; masks M1 to M7 and V1 to V6; patch applied without offset; DEF 85da6312 identical to runs 47 and 48"
56,8766490,2026-12-25,signoff,0.0555,0.000,0.0108,23,0,6633.8,43636,"release 1.6 register-file derivative with --record in the clone and build of runs 50 to 55, build/rf64 empty: SIGNOFF PASS twm_rf64 (28 passed); 16 figures recorded; own checks pass; power 87.18 mW, die 21387 um2; DEF 9312d1ce as in the working checkout"
57,aa8f5ca,2026-12-25,signoff,0.0555,0.000,0.0108,23,0,6633.8,43636,"release 1.6 register-file derivative with --release in the same clone and build: SIGNOFF PASS twm_rf64 (29 passed, record within bands, goals: die 21387 of 21400 um2, power 87.18 of 105.0 mW); own checks pass; whole-die DRC 231 of 231 windows, 0 judged; DEF 9312d1ce identical to run 56 and the working checkout"
59,585ef30,2026-12-25,eco,0.0192,0.000,0.0095,unknown,0,6633.8,43636,"early-release change on the register-file derivative in metal only, working checkout at 8 threads, eleven builds: loop margin 300 ps -119.7 ps, 450 -20.2, 480 -9.9, 520 -71.4, 600 loop closed but early enable -18.2, loop reach 30 um -32.8 to -35.9; repeaters split at six loads with 600 ps: +19.2 ps, loop +157.2; 136 of 729 spares; masks M1 to M7 and V1 to V6; EQUIVALENT; own checks pass (build 10, DEF f3d305e9); build 12 at 63b4b7a adds a last repeat pass after run 66's slew failure: +18.7 ps, 138 of 729 spares, DEF d675c9cb"
58,5f37470,2026-12-25,signoff,0.0555,0.000,0.0108,23,0,6633.8,43636,"release 1.7 register-file derivative from a fresh clone with an empty build and --release, one set of constraints (derate by query) and the shared floorplan, band and grid steps: SIGNOFF PASS twm_rf64 (29 passed, 87.18 mW, 21387 um2); own checks pass; no sdc note; DEF 9312d1ce identical to release 1.6"
60,5f37470,2026-12-25,signoff,0.0517,0.000,0.0105,26,0,6495.4,41471,"release 1.7 low-power revision in the same clone and build with --release: SIGNOFF PASS twm_lp (29 passed, 55.72 mW); own checks pass; DEF 76e7df9b identical to release 1.6"
61,5f37470,2026-12-25,signoff,0.0312,0.000,0.0106,4,0,6336.5,40901,"release 1.7 speed grade in the same clone and build with --release: SIGNOFF PASS twm_1g (29 passed); own checks pass; DEF 4deb5097 identical to release 1.6"
62,5f37470,2026-12-25,signoff,0.0578,0.000,0.0101,21,0,6339.7,40300,"release 1.7 compact derivative in the same clone and build with --release: SIGNOFF PASS twm_compact (29 passed); own checks pass; DEF 9b596102 identical to release 1.6"
63,5f37470,2026-12-25,signoff,0.0523,0.000,0.0083,33,0,6303.7,39687,"release 1.7 base in the same clone and build with --release: SIGNOFF PASS twm (29 passed); own checks pass; DEF 76b61edc identical to release 1.6"
64,5f37470,2026-12-25,eco,0.0523,0.000,0.0083,unknown,0,6320.6,39840,"release 1.7 early-release ECO in the same clone and build with --release: SIGNOFF PASS twm_eco (30 passed); own checks pass; both patches without offset or fuzz; DEF 7586ca90 identical to release 1.6"
65,47f06c9,2026-12-26,eco,0.0516,0.000,0.0105,unknown,0,6495.4,41471,"release 1.7 metal-only change on the low-power revision through the shared stage, clone moved to the final flow (low-power layout rebuilt, 76e7df9b), --release: SIGNOFF PASS twm_lp_eco (30 passed, 55.73 mW); own checks pass; masks M1 to M7 and V1 to V6; DEF 85da6312 identical to release 1.6"
66,47f06c9,2026-12-26,eco,0.0424,0.000,0.0107,unknown,0,6633.8,43636,"release 1.7 metal-only change on the register-file derivative (build 10 of run 59, DEF f3d305e9) with --record: SIGNOFF FAIL twm_rf64_eco, electrical: 5 pins at 376 ps of slew at SS (at most 320) on the output of the spare flop of u_release.idle_count_q[4]; 28 passed; own checks pass; whole-die DRC 231 of 231 windows, 0 judged"
66b,63b4b7a,2026-12-26,eco,0.0416,0.000,0.0108,unknown,0,6633.8,43636,"second record run on build 12 (last repeat pass, DEF d675c9cb) in the same clone and build: SIGNOFF PASS twm_rf64_eco (29 passed, goals: 0 cells moved, 0 resized, die 21387 um2, 87.19 mW); figures recorded (56fc275); own checks pass, masks M1 to M7 and V1 to V6, 138 of 729 spares; whole-die DRC 231 of 231 windows, 0 judged"
67,56fc275,2026-12-26,eco,0.0416,0.000,0.0108,unknown,0,6633.8,43636,"release 1.7 metal-only change on the register-file derivative with --release in the same clone and build: SIGNOFF PASS twm_rf64_eco (30 passed, record within bands, goals: 0 cells moved, 0 resized, die 21387 of 21400 um2, 87.19 of 105.0 mW); own checks pass, masks M1 to M7 and V1 to V6, 138 of 729 spares; DEF d675c9cb identical to run 66b and the working checkout"
68,6a15678,2026-12-26,measure,,,,,,,,"static drop from the chip's bump points (nine a rail at mid-height) on the release 1.7 base layout: 5.73% VDD and 4.20% VSS; trial grids of 1.7 um M8 and M9 straps at 5.4 um and M8 placements about the feed row on trial layouts, 2.52% to 4.06% (runs/68_ir_feed.rst)"
69,a6cb5c0,2026-12-26,eco,0.0055,0.000,0.0103,unknown,0,,,"early-release change on the repaired base with the drain position rule: drain_slot's cone copied 907 gates; window_end's ten loads moved onto the kept net drain_window, 146 copied; a reused inverter closed a loop (equivalence REJECTED) until moved loads left reuse; final 189 cells added, 17 removed, 1 moved and 2 resized by repair; flow's extraction +5.5 ps, hold +10.3 ps; EQUIVALENT"
70,a6cb5c0,2026-12-26,eco,0.0028,0.000,0.0097,unknown,0,,,"metal-only changes on the repaired low-power layout and derivative, the drain reading the window's end through spares: loop margin 300 ps -423.9 and -186.5 ps, 600 ps +2.8 ps (low-power, 183 spare gates, 7 flops) and +13.6 ps (derivative, 153 and 7); 0 cells added, moved or resized; both EQUIVALENT"
71,a6cb5c0,2026-12-26,signoff,0.0191,0.000,0.0101,unknown,0,6327.4,40799,"base revision, make signoff SIGNOFF_FLAGS=--record in the working checkout: SIGNOFF PASS twm (28 passed); static drop from nine points a rail 2.69% VDD and 2.47% VSS; 98.69 mW; mutants 29 of 30 and 20 of 20; own checks pass; figures recorded"
72,a6cb5c0,2026-12-26,signoff,0.0181,,0.0101,unknown,0,6343.6,,"early-release revision in the same make signoff: SIGNOFF FAIL twm_eco (19 passed): each substitution inverter had its net's name, so the netlist reader stopped (gatesim, equiv, rtl, structure, crossings, frozen, power, ir, goals) and the parasitics' name map read ten nets as partly extracted; slack, electrical, bench, coverage, drc and lvs passed; mended in cff01fb"
73,a6cb5c0,2026-12-26,signoff,0.0593,0.000,0.0081,unknown,0,,42338,"low-power revision, make signoff-lp SIGNOFF_FLAGS=--record: SIGNOFF PASS twm_lp (28 passed), 55.84 mW, static drop 2.17%; own clock report FAILED: 46 clock pins over 60 ps at SS, worst 97.6 ps at u_calendar.u_park.u_next_ram.u_wclk_gate.u_icg/CLK, so the level is not signed off; mended in 40f7eb8 by a BUFx6f feed buffer ahead of each macro's gates (58.9 ps)"
74,cff01fb,2026-12-26,signoff,,,,unknown,,,,"early-release revision again after the inverter names were mended: frozen check FAILED on one placement change (u_rst_sync_core.stage2_q, resized by the ECO's repair and moved one site, not in the list); stopped after 8 checks; the list names it from 40f7eb8"
75,40f7eb8,2026-12-26,signoff,0.0181,0.000,0.0101,unknown,0,6343.6,40971,"early-release revision, make eco-signoff SIGNOFF_FLAGS=--record and own-checks-eco: SIGNOFF PASS twm_eco (29 passed); 189 cells added, 1 moved; static drop 2.69% and 2.47%; 98.70 mW; own checks pass; figures recorded"
76,fedf7ef,2026-12-26,signoff,0.0420,0.000,0.0098,unknown,0,,43097,"register-file derivative (layout of a6cb5c0), make signoff-rf64 SIGNOFF_FLAGS=--record: SIGNOFF PASS twm_rf64 (28 passed), 87.37 mW, die 21,387 um2, static drop 2.57% and 2.61%; own clock report FAILED: 20 clock pins over 60 ps at SS, worst 68.1 ps at clkbuf_leaf_26_clk/A behind the BUFx12f feed buffers, so the level is not signed off"
77,f788f41,2026-12-26,signoff,0.0550,0.000,0.0077,unknown,0,6496.3,42655,"low-power revision (layout of 40f7eb8 with the macro gates' feed buffers), make signoff-lp SIGNOFF_FLAGS=--record: SIGNOFF PASS twm_lp (28 passed), 55.87 mW, static drop 2.06% and 1.65%; own checks pass, worst clock pin 58.9 ps at SS"
78,3dd4a0d,2026-12-26,signoff,0.0550,0.000,0.0077,unknown,0,6496.3,42655,"metal-only change on the low-power layout, make signoff-lp-eco SIGNOFF_FLAGS=--record: SIGNOFF FAIL twm_lp_eco, 28 passed, frozen failed (the except list named release 1.7's seven spare flops, not the seven that this change uses); own check-spares-changed-fails failed (the open-input case also left another used spare's output unloaded); 55.88 mW, static drop 2.06% and 1.65%; mended in 1e5a97f"
79,48def3a,2026-12-26,signoff,0.0498,0.000,0.0101,unknown,0,6340.6,40988,"base revision without AO211x2 (layout of 4598b06), make signoff SIGNOFF_FLAGS='--record -j 6': SIGNOFF PASS twm (28 passed), 98.73 mW, static drop 2.69% and 2.47%; own checks pass, worst clock pin 52.6 ps at SS"
80,48def3a,2026-12-26,signoff,0.0287,0.000,0.0101,unknown,0,6356.6,41157,"early-release revision on the base without AO211x2 (ECO of 4598b06, bench with the follower step of 47fb276), in the same make signoff: SIGNOFF PASS twm_eco (29 passed), goals 186 cells added (at most 300) and 0 moved, 98.75 mW, static drop 2.69% and 2.47%; own checks pass"
81,b4a8d2d,2026-12-26,signoff,0.0607,0.000,0.0106,unknown,0,6552.9,42847,"register-file derivative with the split clock tree (layout of 4598b06), make signoff-rf64 SIGNOFF_FLAGS='--record -j 6': SIGNOFF PASS twm_rf64 (28 passed), 87.37 mW, static drop 2.57% and 2.61%; own checks pass, worst clock pin 55.0 ps at SS"
82,56e80dc,2026-12-27,signoff,0.0578,0.000,0.0106,unknown,0,6552.9,42847,"metal-only change on the derivative with the split tree (wire margin 300 ps), make signoff-rf64-eco SIGNOFF_FLAGS='--record -j 6': SIGNOFF PASS twm_rf64_eco (29 passed), 0 cells moved or resized, 87.38 mW, static drop 2.57% and 2.61%; own checks pass, 154 of 747 spares used, masks M1 to M7 and V1 to V6"
83,12f6760,2026-12-27,signoff,0.0550,0.000,0.0077,unknown,0,6496.3,42655,"metal-only change on the low-power layout (byte for byte the change of 40f7eb8), make signoff-lp-eco SIGNOFF_FLAGS='--record -j 6' with the frozen list mended and the bench's follower step: SIGNOFF PASS twm_lp_eco (29 passed), 0 cells moved or resized, 55.88 mW, static drop 2.06% and 1.65%; own checks pass, masks M1 to M7 and V1 to V6"
84,12f6760,2026-12-27,signoff,0.0387,0.000,0.0099,unknown,0,6302.6,40601,"compact derivative (layout of a6cb5c0, byte for byte), make signoff-compact SIGNOFF_FLAGS='--record -j 6': SIGNOFF PASS twm_compact (28 passed), 98.41 mW, die 14,836.8 um2, static drop 2.74% and 2.54%; own checks pass, worst clock pin 54.7 ps at SS"
85,f636d92,2026-12-27,signoff,0.0360,0.000,0.0089,unknown,0,6378.8,,"speed grade (layout of a6cb5c0, byte for byte), make signoff-1g SIGNOFF_FLAGS='--record -j 6': SIGNOFF PASS twm_1g (28 passed), setup +36.0 ps at 1.0 ns, 105.95 mW; own clock report FAILED: 10 clock pins over 60 ps at SS, worst 69.8 ps at clkbuf_leaf_0__09586_/A, so the level is not signed off by this run; mended in 781b5c8 by splitting that tree net (59.0 ps)"
86,781b5c8,2026-12-27,signoff,0.0355,0.000,0.0105,unknown,0,6354.2,40315,"speed grade with the split clock tree (781b5c8), make signoff-1g SIGNOFF_FLAGS='--record -j 8': SIGNOFF PASS twm_1g (28 passed), setup +35.5 ps at 1.0 ns, 105.96 mW, static drop 2.98% and 2.63%; own checks pass, worst clock pin 59.0 ps at SS"
87,355cb78,2026-12-27,signoff,0.0355,0.000,0.0105,unknown,0,6354.2,40315,"speed grade rebuilt from the committed files in a new checkout and build (layout of 781b5c8), make signoff-1g SIGNOFF_FLAGS='-j 6': SIGNOFF PASS twm_1g (29 passed, record check 18 of 18), setup +35.5 ps at 1.0 ns, 105.96 mW; own checks pass; whole-die DRC 190 of 190 windows, 0 judged once sign-off's drc check with seeds 1 to 4 stood beside it (23 judged in M4.S.4 and V1.S.4 with run 87 alone)"
88,62fbc37,2026-12-27,signoff,0.0498,0.000,0.0101,unknown,0,6340.6,40988,"base rebuilt from the committed files in a new checkout and build, make signoff SIGNOFF_FLAGS='-j 6': SIGNOFF PASS twm (29 passed, record check 18 of 18), setup +49.8 ps, 98.73 mW; own checks pass"
89,62fbc37,2026-12-27,signoff,0.0287,0.000,0.0101,unknown,0,6356.6,41157,"early-release ECO made again on that base, same make signoff: SIGNOFF PASS twm_eco (30 passed, record check 18 of 18), setup +28.7 ps, 98.75 mW, 186 cells added, 0 moved; own checks pass"
90,6505d8c,2026-12-27,signoff,0.0578,0.000,0.0106,unknown,0,6552.9,42847,"derivative and its metal-only change rebuilt from the committed files in a new checkout and build, make LEVEL=rf64 signoff-rf64-eco SIGNOFF_FLAGS='-j 8': SIGNOFF PASS twm_rf64_eco (30 passed, record check 18 of 18), setup +57.8 ps, 87.38 mW, 154 of 747 spares, 0 cells moved or resized; own checks pass"
91,0b775ee,2026-12-27,signoff,0.0550,0.000,0.0077,unknown,0,6496.3,42655,"low-power revision and its metal-only change rebuilt from the committed files in a new checkout and build, make LEVEL=lp signoff-lp-eco SIGNOFF_FLAGS='-j 8': SIGNOFF PASS twm_lp_eco (30 passed, record check 18 of 18), setup +55.0 ps, 55.88 mW, 186 of 645 spares, 0 cells moved or resized; own checks pass"
92,0b775ee,2026-12-27,signoff,0.0387,0.000,0.0099,unknown,0,6302.6,40601,"compact derivative rebuilt from the committed files in a new checkout and build, make signoff-compact SIGNOFF_FLAGS='-j 8': SIGNOFF PASS twm_compact (29 passed, record check 18 of 18), setup +38.7 ps, 98.41 mW; own checks pass"
93,6ea8b2b,2026-12-27,drc-die,,,,,0,,,"make drc-die-1g with its own four seeded sign-off DRC draws, on the speed grade's split layout: 190 of 190 windows, 177,364 markers in 15 stock rules, 0 judged; the four draws passed"
