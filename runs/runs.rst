Runs
====

One row for each run of the flow. Slack is setup at SS_aged in the func mode,
in ps, with ideal clocks at placement. Hold, routing overflow and DRC are not
measured before the clock tree and routing, so those columns stay empty. Area
is the synthesizer's total (cells and macros by Liberty) for synthesis runs,
and ``report_design_area`` (cells, taps, buffers and macros) for placed runs.

=====  ============  =========  ========  ====  ========  ====  ========  ========================================
Run    Stage         WNS (ps)   TNS (ps)  Hold  Overflow  DRC   Area um2  Note
=====  ============  =========  ========  ====  ========  ====  ========  ========================================
S1     synthesis     -96 (est)                                  12586.5   first synthesis, 46,587 cells, SLVT 34%
S2     synthesis     -70 (est)                                  12838.2   SLVT priced, 48,997 cells, SLVT 15%
P0     placement     -211.2     -8562.0                         14707     reset synchronizers swapped to scan
P1     placement     -90.3      -5000.2                         14718     S2, repair_design only, util 67.2%
P2     placement     +26.7      0.0                             14813     S2, with repair_timing, util 67.6%
P3     placement     -50.8      -331.8                          14770     new RTL, VT swaps to 28% SLVT
P4     placement     -38.5      -236.2                          14980     P3 netlist, -skip_vt_swap, SLVT 14%
P5     placement     +28.9      0.0                             15664     RTL copy, medium effort, util 70%
P6     placement     -48.8      -96.7                           15510     same RTL copy, high effort, util 69%
P7     placement     -60.6      -229.8                          15058     46,829 cells, allowance 20%, util 67.1%
P8     placement     +7.0       0.0                             14819     full RTL, 49,478 cells, util 64.7%
C1     clock tree    +4.7       0.0       +5.1                            all macro clock pins off the tree, banks 250 ps late
C2     clock tree    +8.0       0.0       +5.0                            queue pin alone off the tree, 8,270 hold buffers
D1     route         -6.7 (gr)  -9.7      +5.6  0         2342            banks 0.03 um off the M4 track grid
D2     route                                    0         2361            banks on the M4 grid, vias in the bank pins
D3     final         +15.4      0.0       +6.1  0         0     16026     M5 keep-out at the pin edges, util 70.0%
D4     final         -8.8       -8.8      +6.0  0         0     15769     scan order by clock gate, util 68.8%
D5     final         +8.2       0.0       +6.3  0         0     15765     the queue's clock pin on its own buffer
D6     final         +16.7      0.0       +6.3  0         0     15481     HB delay cells for hold, util 67.6%
D7     final         +20.0      0.0       +6.3  0         0     15531     scan_en tree repaired for slew, util 67.8%
D8     final         +19.9      0.0       +5.8  0         0     15635     M5 to M8 vias in four rows, DRC clean
D10    final         +15.9      0.0       +6.2  0         0     15656     denser grid over the window row, util 68.4%
SO1    sign-off      +20.1      0.0       +7.2  0         139   15422     whole run before D6: ir, drc, slew missed
SO2    sign-off      +20.0      0.0       +7.4  0         0     15598     whole run at 89e9e15: SIGNOFF PASS     
D11    final         +22.6      0.0       +5.4  0         0     15583     clock ports on M6/M7, 45.8 um below M6
D12    final         +26.3      0.0       +6.1  0         0     15384     M5/M6 tracks moved, 19.9 um below M6
D13    final         +22.6      0.0       +6.0  0         0     15419     tree spacing on M6/M7 only, 19.0 um
D14    final         +30.1      0.0       +5.9  0         0     15409     clock gates on GCLK columns, 18.1 um
SO3    sign-off      +33.8      0.0       +7.4  0         0     15351     make signoff from a clean clone: PASS
DR2    drc, seed 2                                        0               50 further windows of the D14 GDS
DR3    drc, seed 3                                        0               50 further windows of the D14 GDS
DR4    drc, seed 4                                        0               50 further windows of the D14 GDS
DR5    drc, seed 5                                        0               50 further windows of the D14 GDS
SR1    release       +33.8      0.0       +7.4  0         0     15351     --release on SO3's build: PASS
SO4    sign-off      +33.8      0.0       +7.4  0         0     15351     make signoff at release 1.0: PASS
D15    final         +21.5      0.0       +5.8  0         0     15508     pins on the kit's grid, free tree took LVT, 25.2 um
D16    final         +19.9      0.0       +5.6  0         0     15264     clock pins mid-north, SLVT tree by name, 27.0 um
SO5    sign-off      +25.0      0.0       +6.7  0         0     15205     make signoff from a clean clone: PASS
DR6    drc, seed 2                                        0               50 further windows of the D16 GDS
DR7    drc, seed 3                                        0               50 further windows of the D16 GDS
SO6    sign-off      +25.0      0.0       +6.7  0         0     15205     make signoff at release 1.1: PASS
EC1    ECO           +19.9      0.0       +5.6  0         0     15264     ECO 1, three gates by the row store: slew 205 ps
EC2    ECO           +19.9      0.0       +5.6  0         0     15264     ECO 1, five cells in three groups, 15 nets rerouted
SO7    sign-off      +25.0      0.0       +6.7  0         0     15206     ECO 1's configuration on EC2: all but record
SO8    sign-off      +25.0      0.0       +6.7  0         0     15205     make signoff at release 1.2: PASS, both
SR2    release bars  +25.0      0.0       +6.7  0         0     15205     ECO configuration --release on SO8: PASS
EF1    function                                                           ECO testbench at 8c80941: 28/30, 20/20
MS2    mutants                                                            seed 2, ECO testbench at 8c80941: 28/30, 18/20
MS3    mutants                                                            seed 3, ECO testbench at 8c80941: 27/30, 14/20
MS4    mutants                                                            seed 4, ECO testbench at 8c80941: 24/30 (bar 26), 17/20
SO9    sign-off      +25.0      0.0       +6.7  0         0     15205     make signoff at 2be528a: PASS, both, record
SR3    release bars  +25.0      0.0       +6.7  0         0     15205     ECO configuration --release on SO9: PASS
EF2    function                                                           ECO testbench at 6001435: 28/30, 20/20
MS5    mutants                                                            seed 4, ECO testbench at 6001435: 26/30, 17/20
GS1    gate sim                                                           ECO testbench at 6001435 on EC2's netlists: 24/24
T1     clock tree    -175                 -98                             planned tree, 4 stages: 121 to 242 ps
T3     clock tree    -143                 -85                             rib segments: two peaks, west end late
T6     clock tree    +20.9      0.0                                       sizing at both corners: 202 to 230 ps
GR2    global rte    +21.8 gr   0.0       +7.0  0                         hold at global route only: 2,027 cells
GR4    global rte    +18.2 gr   0.0       +5.0  0                         own pads at the capture pins: 1,026
SL1    timing grp    +25.3      0.0       +6.3                            113.02 mW, 160 ps slew on the root net
T9     final         +27.0      0.0       +3.0  0         0               short nets, 6 stages, 62.8 ps clock slew
SL2    timing grp                                                         T9: 142 ps slew at an RVT delay cell
T12    final         +24.4      0.0       +3.0  0         0     15081     1,160 hold cells, 58 buffers, pins frozen
SL3    timing grp    +27.9      0.0       +6.0                            T12: skew 20.7 ps, 112.97 mW
SO10   sign-off      +27.9      0.0       +6.0  0         0     15023     make signoff at 1d4990c: goals (power) failed
W0     clock tree                                                         SO10's settings at 8b03948: SO10's database
W1     clock tree    +19.4                                                36 a gate, LVT tree: -1.22 mW, 89 ps slew
W3     clock tree    +20.7                                                36 a gate, SLVT tree: -0.80 mW, 78 ps slew
W5     clock tree    +16.1                                                gates at the ribs: -0.15 mW, 70 ps spread
W10    global rte    +13.2 gr   0.0       +5.1  0                         LVT tree, Vt by slack: -0.85 mW (est)
W12    global rte    +14.9 gr   0.0       +5.1  0                         W10, 20 a gate, SLVT gates: -0.89 (est)
W14    final         +22.0      0.0       +3.7  0         0               W12, least-slew sizes: -0.60 mW (est)
WP14   power grp                                                          W14: 112.35 mW, clock 4.00 mW
SO11   sign-off      +27.9      0.0       +6.0  0         0     15023     make signoff at f7a6906: OPEN (power)
MS6    mutants                                                            seed 2 on release 1.3: 28/30, 18/20
MS7    mutants                                                            seed 3 on release 1.3: 28/30, 15/20
MS8    mutants                                                            seed 4 on release 1.3: 26/30 (bar 26), 17/20
DR8    drc, seed 2                                        0               50 further windows of SO11's GDS
DR9    drc, seed 3                                        0               50 further windows of SO11's GDS
DR10   drc, seed 4                                        0               50 further windows of SO11's GDS
DR11   drc, seed 5                                        0               50 further windows of SO11's GDS
SR4    release bars  +27.9      0.0       +6.0  0         0     15023     --release on SO11: goals (power) failed
MS9    mutants                                                            seeds 1 to 4 at 962d311, before the divider cases
MS10   mutants                                                            seed 2 on release 1.4: 29/30, 19/20
MS11   mutants                                                            seed 3 on release 1.4: 28/30, 16/20
MS12   mutants                                                            seed 4 on release 1.4: 26/30 (bar 26), 18/20
SO12   sign-off      +27.9      0.0       +6.0  0         0     15023     make signoff at d2df9fc: OPEN (power)
PF1    proof                                                              SAD enable mutant: proved, cover at step 199
PF2    proof, bad                                                         reset rule dropped: cex at step 29; no restart: no proof
QP1    equiv probe                                                        mutant 93's netlist against the RTL: no answer in 30 min
CI17   ci                                                                 .ci/run, clean clone of 35d2b87: 17 passed, 21 min
SO13   sign-off      +27.9      0.0       +6.0  0         0     15023     make signoff at d4592a2: OPEN (power), 33 own checks
PF3    proof                                                              lost resets 3/94, 2/103: proved, covers at steps 23 and 129
PF4    proof, bad                                                         reset rule dropped: cex at step 23; held in reset: cex at step 5
CI18   ci                                                                 .ci/run, clean clone of fb35f24: 19 passed, 21 min
PD1    power split                                                        SO13's power check by class, unit, gate, macro
PD2    bench probe                                                        workload counts on release 1.4's RTL
TP15   final         +25.5      0.0       +3.8  0         0               queue clock gate: 109.86 mW, 22.59 um
TP16   final         +23.9      0.0       +3.5  0         0               TP15, output strips clear: 109.90 mW, 21.55 um
MS13   mutants                                                            seed 2 on release 1.5's RTL: 29/30, 19/20
MS14   mutants                                                            seed 3 on release 1.5's RTL: 28/30, 16/20
MS15   mutants                                                            seed 4 on release 1.5's RTL: 26/30 (bar 26), 18/20
PF5    proof                                                              PF1 to PF4 on release 1.5's RTL: proved, refused
CI19   ci                                                                 .ci/run, clean clone of fd3af08: 19 passed, 21 min
RB14   final         +24.4      0.0       +3.0  0         0               d2df9fc rebuilt: DEF and database equal to SO13's
SO14   sign-off      +28.4      0.0       +5.5  0         0     15108     make signoff at fd3af08: PASS, lock compared
SR5    release bars  +28.4      0.0       +5.5  0         0     15108     --release on SO14: PASS, record compared
CI20   ci                                                                 .ci/run, clean clone of 2f1c468: 19 passed, 20 min
CI21   ci                                                                 .ci/run, clean clone of ad4a960, both designs: 28 passed, 21 min
CI22   ci                                                                 .ci/run, clean clone of d5c1ac2, both designs: 28 passed, 18 min
CI23   ci                                                                 .ci/run, clean clone of 4f51f5e, the derivative routed too: 37 passed, 18 min
CI24   ci                                                                 .ci/run, clean clone of 0564171, L17 routed: 37 passed, 18 min
D14R   final         +30.1      0.0       +5.9  0         0               release 1.0 rebuilt: 18.09 um in 678 descents
L1     synthesis     +3 (est)                                   10523.5   cervera_me_l8, 31,770 cells, 16-lane schedule
L3     placement     +53.5      0.0                             12018     cervera_me_l8 on 165.51 x 110.43 um, util 65.8%
L4     final         +30.9      0.0       +4.1  0         0     12272     cervera_me_l8 routed, skew 25.6 ps (goal 25)
L10    final         +23.1      0.0       +3.1  0         0     12301     L4 with the eight-lane schedule's RTL, 67.3%
L11    final         +23.8      0.0       -0.6  0         1     12402     frozen RTL and outline, skew 34.2 ps, slew 70 ps
L12    final         +26.4      0.0       +4.2  0         0     12475     list 1 behind a repeater, gates at the pins
L13    final         +29.8      0.0       +4.7  0         0     12427     L12 with ICGx5 bank gates, 63.9 ps at the pins
L14    final         +28.8      0.0       +4.4  0         0     12430     two early drivers for list 1, skew 36.9 ps
LS1    sign-off      +35.8      0.0       +6.9  0         0     12430     layout groups on L14: all but goals pass
L15    final         +30.6      0.0       +5.2  0         0     12341     west outer cut in three, skew 25.4 ps
L16    final         +23.3      0.0       +3.6  0         0     12438     east lower spines moved, skew 25.7 ps
L17    final         +21.8      0.0       +4.1  0         0     12340     small segment joined, skew 21.0 ps
LS2    sign-off                                                           clocks and goals on L15: skew 25.4 ps
LS3    sign-off      +28.6      0.0       +6.7                  12340     clocks, slack, electrical on L17: pass
LS4    sign-off                                                           clocks and goals on L17: skew 21.0 ps
OC1    own checks                                                         L14: scan shift 16 of 16, netlist reset check, model check, top route
OC2    own checks                                                         OC1's targets on L17: the same results
LF1    sign-off      +28.6      0.0       +6.7  0         0     12294     cervera_me_l8 whole run on L17: 30 groups pass, record fails (no row)
RB15   final         +24.4      0.0       +3.0  0         0               8cb64ae, both lane counts: 16-lane database equal to SO14's
EQ16   equivalence                                                        16-lane netlist against release 1.5's RTL: equivalent
MS16   mutants                                                            default, 16 lanes, two-lane-count testbench: 29/30, 20/20
MS17   mutants                                                            seed 2, 16 lanes: 29/30, 19/20
MS18   mutants                                                            seed 3, 16 lanes: 28/30, 16/20
MS19   mutants                                                            seed 4, 16 lanes: 27/30, 18/20
LM1    mutants                                                            cervera_me_l8 default on 8cb64ae's testbench: 30/30, 20/20
LM2    mutants                                                            cervera_me_l8 seed 2: 28/30, 17/20
LM3    mutants                                                            cervera_me_l8 seed 3: 28/30, 18/20
LM4    mutants                                                            cervera_me_l8 seed 4: 29/30, 16/20
LM5    mutants                                                            LM4 on the answering testbench: 29/30, 17/20
PF6    proof                                                              L8 2/108, 2/14, 3/10: proved, covers reached
RS1    simulation                                                         random starts 1 to 4 at both lane counts: 40 runs, 0 failed
PU1    simulation                                                         power-up with core_rst_n alone, starts 1 to 16: 6 and 3 fail on 89c39f6's fill port, 0 on 1df7500's
PU2    simulation                                                         make bench-random-start, both lane counts: 24 of 24, and -bad refused (5 of 5 fail)
PU3    simulation                                                         the same on 89c39f6's fill port: 11 and 10 of 24 fail
PU4    simulation                                                         four-state check of the RTL, both power-ups: pass with or without the mend
PU5    simulation                                                         the same on synthesized netlists: the core-alone power-up fails on 89c39f6's fill port only
PU6    simulation                                                         the same on the routed netlists of the mended RTL: both power-ups pass, short reset refused
PU7    simulation                                                         twelve runs from zeros, both lane counts: 12 pass, and reset_core and reset_handover fail on 89c39f6's
PU8    sign-off                                                           function groups, 16 lanes, e10d0d1's testbench: pass, mutants 28/30, 19/20 (90 survives)
PU9    sign-off                                                           function groups, 16 lanes, 96dd330: pass, lines and branches 100%, mutants 28/30, 20/20
PU10   sign-off                                                           function groups, cervera_me_l8, 96dd330: pass, lines and branches 100%, mutants 30/30, 20/20
RM1    final         +23.9      0.0       +3.0  0         0               16 lanes, mended fill port: layout checks pass
RMS1   sign-off      +28.2      0.0       +4.6                  15097     layout groups on RM1: clock skew 26.2 ps misses its goal
RM2    final         +20.1      0.0       +4.7  0         0               cervera_me_l8, mended fill port: fill_clk leaf slew 75.5 ps
RM3    final         +17.0      0.0       +3.7  0         0               RM2 with the fill port fenced north: gate slew 60.3 ps
RM4    final         +24.4      0.0       +4.5  0         0               RM3 with the north rib's east half cut: all layout checks pass
RMS2   sign-off      +31.0      0.0       +5.8                  12279     layout groups on RM4: skew 21.2 ps, every goal met
RM5    final         +23.3      0.0       +2.8  0         0               16 lanes, parts of at most 350 registers: skew 25.5 ps
RM6    final         +21.7      0.0       +2.8  0         0               RM5 with five rib drivers a spine driver: skew 23.9 ps
RMS3   sign-off      +28.8      0.0       +4.2                  15111     layout groups on RM6: skew 23.8 ps, every goal met
SO15   sign-off      +28.8      0.0       +4.2  0         0     15111     make signoff at 26db7e2, RM6 rebuilt: PASS, 30 checks, lock compared
LF2    sign-off      +31.0      0.0       +5.8  0         0     12279     cervera_me_l8 at 85539b6 and 62bf125, RM4 rebuilt: PASS, 30 checks
EB1    own check                                                          equiv-bad of f68a2fc, 16 lanes: fill_tready NAND refused, exit 1
EB2    own check                                                          equiv-bad of f68a2fc, cervera_me_l8: refused, exit 1
CI25   ci                                                                 .ci/run, clean clone of 979aa82, RM6 and RM4 routed: 37 passed, 45 min
LF3    sign-off      +31.0      0.0       +5.8  0         0     12279     cervera_me_l8, make signoff at 5705f86, RM4 rebuilt, 39 own checks: PASS, 30 checks
=====  ============  =========  ========  ====  ========  ====  ========  ========================================

From C1 on, hold is at FF in ps (stock fast views, both modes), setup at
SS_aged on propagated clocks, with placement estimates for the clock tree
runs, global routes where marked (gr) and extracted parasitics for the final
runs. Overflow is that of the last global route. The sign-off rows (SO) give
the command's worst slack over both modes and all corners, its DRC markers
outside the stock rules, and its cell area plus macro area.

Records: *First synthesis (S1, S2)*, *Placement: scan swap and setup repair
(P0 to P2)*, *Placement: threshold swaps and repair allowance (P3 to P7)*,
*Placement of the full RTL (P8)*, *Clock trees, routing and the first final
layout (C1 to D10)*, *Clock wire below M6 (D11 to D14)*, whose note gives the
planar clock wire below M6 above the leaves, *First whole sign-off run
(SO1)*, *Whole sign-off run on the committed flow (SO2)*, and *Whole
sign-off from a clean clone (SO3)*, which also records the release run SR1
and the DRC runs DR2 to DR5, whose DRC column counts markers outside the
stock rules, *Release 1.0 (SO4)*, *Pins on the kit's track grid (D15,
D16)* and *Whole sign-off with the pins on the kit's grid (SO5)*, which
also records the DRC runs DR6 and DR7, *Release 1.1 (SO6)*, and *ECO 1:
early stop of the bilateral search (EC1, EC2)*, *Whole sign-off of ECO 1
(SO7)* and *Release 1.2 (SO8)*, which also records the release run SR2, and
*Release 1.2 (SO9)*, which also records the release run SR3, and *Planned
clock tree and hold at its cause (T1 to T12)*, which also records the global
route runs GR1 to GR4 and the timing-group runs SL1 to SL3, the sign-off
command's clocks, power, slack and electrical groups alone on a layout of
the working copy, *Release 1.3 (SO10)*, and *Power below release 1.2's (W1
to W15)*, which also records the power-group run WP14 and W0; the W rows
here are a selection, and the record has every run. *Release 1.3, whole run
with the power goal open (SO11)* also records the mutant runs MS6 to MS8,
the DRC runs DR8 to DR11 and the release run SR4, and *Clock wire below M6 by descent (D14R, D16,
SO11)* the rebuild D14R of release 1.0. *Release 1.4, tests for the review
draws' survivors (SO12)* also records the mutant runs MS9 to MS12, and
*Proof of the SAD register's enable (PF1, PF2)* the proof runs, the
equivalence probe QP1, the CI run CI17 and the whole run SO13, and
*Proofs of the lost resets (PF3, PF4)* the proofs of seed 3 mutant 94 and
seed 2 mutant 103 and the CI run CI18. *Power diagnosis of release 1.4
(PD1)* also records PD2, and *Release 1.5, power at its cause (TP15, TP16,
SO14)* the trials TP15 and TP16, the mutant runs MS13 to MS15, the proofs
PF5, the CI runs CI19 and CI20, the rebuild RB14, the whole run SO14 and
the release run SR5, *Both designs in CI (CI21)* the first CI run of
both chains, and *Eight-lane floorplan (L1 to L10)* the derivative's
outline, floorplan, placement, the tree trials L5 to L9 and its first
routed layouts, and *Eight-lane closure (L11 to L14)* the layouts of the
frozen RTL, the layout groups' run LS1 on L14 and, in its section on the
clock skew goal, the trees L15 to L17 and their sign-off runs LS2 to LS4.
*Release 1.6, the 16-lane block kept (RB15, EQ16, MS16 to MS19, RS1 to
RS3)* holds those runs, and
*Eight-lane mutant draws and their survivors (LM1 to LM9)* the derivative's
draws and the proofs PF6 to PF8, and *Eight-lane own checks and hand-off
(OC1, OC2)* the derivative's netlist and view checks, and *Eight-lane
whole sign-off run on L17 (LF1)* its first whole run, and *Power-up with
the core reset alone (PU1 to PU10)* the reset runs and four-state checks of
that power-up before and after the mend, and *Layouts of the reset mend
(RM1 to RM6)* both designs' layouts of the mended RTL and the sign-off
command's layout groups on them (RMS1 to RMS3), and *Release 1.6 (SO15,
LF2, LF3)* the release's whole runs, the equivalence runs EB1 and EB2, the
CI run CI25 and the derivative's single ``make signoff`` run LF3. The final rows' slack and
hold are the flow's, the sign-off rows' the command's.
