# Cervera-ME

Cervera-ME is the bilateral-refined MVD search block of an automotive video
encoder. For every motion candidate that mode decision tries in the mode that
codes an MVD on list 0 only, it repeats the decoder's bilateral refinement of
list 1 (a 25-point integer search on alternate rows and a parametric sub-pel
step, stopped at the start when the two lists already agree), scores the
bi-prediction against the original block as SAD plus lambda times the MVD
rate, and keeps the best candidate of each block. It is one flat block on
ASAP7 with 16 window banks and a block queue, built for 1.35 GHz against an
aged timing view for a fifteen-year mission. Release 1.3 has release 1.2's
function and footprint in a layout built again from synthesis, with clock
trees built to a plan and hold met at its cause. Release 1.4 is release
1.3's design with a testbench that answers the survivors of its review
draws.

![Routed layout of release 1.3 (run SO10): the planned clock tree on M6 and M7, a trunk from the north edge to the middle of the register field, side and spine drivers, and ribs on M6 east and west, over the standard cells, the row of 16 window banks under the north strip and the block queue on the south edge](doc/images/layout.png)

The picture shows the routed layout of release 1.3 (`build/pnr/final.def`
of run T12, which SO10 rebuilt byte for byte). It is a generated file,
drawn by KLayout with `scripts/layout_picture.py` when `make picture` is
run. The 16 window banks stand in a row under the north strip of cells, and
the block queue sits on the south edge. Standard cells are drawn as a pale
area with the registers darker, and each clock buffer or clock gate as a
black square. Clock wire is shown on M6 (red) and M7 (blue) only, widened
so that it can be seen at this scale: the trunk down from the middle of the
north edge, the side and spine drivers' nets, and the ribs on M6 in six
rows. Other signal wire, filler and tap cells are left out, and the M8/M9
power straps are dotted grey.

## Status

| Release | Commit | Backed by | What changed |
|---|---|---|---|
| 1.0 | 856c291 | run SO4, `make signoff` from a clean checkout of it: SIGNOFF PASS, 30 checks | first sign-off on the revised locked limits, with the hand-off views |
| 1.1 | 4a0f726 | run SO6, `make signoff` from a clean checkout of it: SIGNOFF PASS, 30 checks, lock and record included | every pin on the kit's track grid, a window at each pin in the LEF abstract, a top routed to the abstract at two origins, the TT model compared with flat timing, the clock trees built from SLVT buffers by name |
| 1.2 | 2be528a | run SO9, `make -j 2 signoff` from a clean checkout of it: SIGNOFF PASS for `cervera_me` (30 checks) and for `cervera_me-eco1` (32 checks); release bars passed (SR3) | the early stop of the bilateral search (ECO 1), made by a scripted stage on release 1.1's routed layout |
| 1.3 | f7a6906 (layout of 1d4990c) | run SO11, `make signoff SIGNOFF_FLAGS="-j 6 --record"` from a clean checkout: **SIGNOFF OPEN**, 29 checks passed, goals open on power alone (112.97 mW against 111.98 mW, in `tb/pending` after three other attempts), so the release is not signed off; the release bars (SR4) passed 30 groups and failed the same goal | ECO 1 folded into `rtl/` and `tb/`; clock trees built to plan (six stages to every `core_clk` register, gate copies at the leaves, banks clocked ahead); hold padded at its cause; 1,160 hold insertions against 6,642; the footprint of release 1.2 |
| 1.4 | d2df9fc (layout and views of release 1.3) | run SO12, `make signoff SIGNOFF_FLAGS="-j 6 --record"` from a clean checkout: **SIGNOFF OPEN**, 29 checks passed, goals open on release 1.3's power (112.97 mW against 111.98 mW), so the release is not signed off; 31 own checks passed | release 1.3's design with a testbench that checks the write-buffer term of `job_ready`, `res_data` while `res_valid` is low and loads offered before their window's release, and a subpel run that builds its cases; four of the five named survivors caught, seed 4 mutant 93 not |

Each release builds from its own commit with `make`, and `make signoff`
rebuilds it from a clean checkout and runs the sign-off. Release 1.2 is
rebuilt from commit 2be528a: there `make` rebuilds release 1.1's routed
database, holds its DEF to that of run D16 and runs the ECO stage on it,
and `make -j 2 signoff` signs off both configurations, `cervera_me` and
`cervera_me-eco1`. At release 1.3 the ECO's patches, stage and
configuration are retired, since `rtl/` and `tb/` hold the patched RTL and
testbench, unchanged, and equal the lock.

Release 1.4 changes only the testbench, the interface page and the
documents. Its RTL, constraints, flow, layout and hand-off views are
release 1.3's, and run SO12 (run record *Release 1.4, tests for the review
draws' survivors (SO12)*), on a clean clone of commit d2df9fc with an empty
build folder, rebuilt a routed database byte for byte SO11's. Every own
check passed with its damaged input failing, and the sign-off command passed
29 checks, bench, coverage, gatesim and mutants among them, with release
1.3's power goal open: **SIGNOFF OPEN**. Its 17 recorded figures equal
SO11's, so `runs/signoff.csv` is unchanged.

After release 1.4, `make proof-sad-enable` adds a proof for the one named
survivor that its bench does not catch, seed 4 mutant 93, and `make
proof-lost-reset` proofs for two lost resets (see *Verification*). The RTL,
testbench, constraints, flow and layout stay release 1.4's, so no new
release was made; the proofs and their damaged inputs are in the own checks
and in `make ci`. Run SO13, `make signoff SIGNOFF_FLAGS="-j 6 --record"` on
a clean clone of d4592a2, before the lost-reset proof, passed all 33 own
checks and rebuilt SO12's routed layout byte for byte. The sign-off command
passed 28 checks and gave **SIGNOFF OPEN** on the same power goal, with
figures equal to SO12's. Its lock check had nothing to compare, since the
clone stood outside the folder that holds the lock; `signoff lock` in the
working copy passes.

Release 1.3's layout and hand-off views are those of commit 1d4990c, run
SO10's (run record *Release 1.3 (SO10)*). Run SO11 (run record *Release
1.3, whole run with the power goal open (SO11)*) cloned commit f7a6906,
rebuilt the design from synthesis with an empty build folder, and wrote a
routed database byte for byte SO10's. Every own check passed with its
damaged input failing, and the sign-off command passed 29 checks, among them
rebuilt, equiv, rtl, gatesim, slack, clocks, electrical, drc, lvs, ir,
mutants and faults, with the power goal open: **SIGNOFF OPEN**. The release
bars on SO11's build (SR4) passed the other 30 groups, the record among
them, and failed the power goal, since a release takes no open item. Release 1.3
meets every limit of the block and every other target of its own, but it is
not signed off. The flow's settings for the power runs of the record *Power
below release 1.2's (W1 to W15)* stay at SO10's values. `make ci` on a
clean clone of d2df9fc, release 1.4's commit, passed in 18 minutes (15
passed).

Two items are open, in `tb/pending`:

- 22.46 um of planar clock wire below M6 above the leaf cells, against a
  limit of zero: 741 ways down from M6 to the tree cells' pins, each with
  vias on every layer but a jog of 30.3 nm on average. That is below
  release 1.2's 26.99 um and near the plan's 22.2 um (design review H2).
  The kit's M2 tracks lie on odd nanometres and its M4 tracks on even ones,
  so a stack from an M1 pin always jogs at least 3 nm on M3.
- Power: 112.97 mW in the workload at TT (estimate) against release 1.2's
  111.98 mW, the goal. Besides the planned tree, three structures were tried
  on the same placement (run record *Power below release 1.2's (W1 to
  W15)*): larger gate clusters, which one gate cell drives within the 42 ps
  of slew that the tree's sizing allows only up to about 20 registers; gates at the ribs above leaf buffers
  of their own, whose buffers cost about as much while enabled as the
  copies' clock pins had; and an LVT tree with slack spent on LVT logic and
  smaller tree cells, whose best layout (W14) read 112.35 mW in the sign-off
  power check (run WP14), for 2.4 ps less setup and about 40 ps more clock
  latency, and is not adopted. With six stages to every register (design
  review H1) each of the 458 to 496 gates and copies at the leaves switches
  its 2.3 fF clock pin on every edge, where release 1.2's deeper gated
  subtrees switched only while enabled: clock power 4.80 mW against
  3.15 mW. The plan expected 113.7 mW.

Figures marked as estimates rest on the SRAMs' typical-only timing and
power views.

## Targets

The block's targets, measured on release 1.3's layout in SO10 (SO11 gave
the same figures), and on release 1.2's in SO9:

| Target | Limit | Release 1.3 | Release 1.2 | Run |
|---|---|---|---|---|
| setup at SS_aged (aged view), func | 740 ps, slack >= 0 | +27.9 ps | +25.0 ps | SO10, SO9 |
| hold at FF, unaged | slack >= 0 | +6.0 ps | +6.7 ps | SO10, SO9 |
| shift mode, 200 MHz | slack >= 0 | met (slack group) | +566 ps setup, +6.7 ps hold | SO10, SO9 |
| window-fill clock | 1250 ps | met in every mode and corner | the same | SO10, SO9 |
| port budgets | job/result 300 in, 330 out; fill 680 | met (sdc, constrained, slack) | the same | SO10, SO9 |
| clock slew at every clock pin | 60 ps | passes at SS_aged, TT and FF (`make clock-slew-check`); 29.1 ps at TT in the clocks group | 38.1 ps worst (SS_aged) | SO10, SO9 |
| data slew, capacitance | 120 ps, kit x 0.8 | no pin over | no pin over | SO10, SO9 |
| clock wire below M6 above the leaves | 0 | 22.46 um in 92 nets (open) | 26.99 um (open) | SO10, `make clock-layer-check` |
| signal layers | M1 to M7, M8/M9 power | M2 to M7 carry all signal wire | the same | SO10, SO9 |
| pins, outline | on the block's edges; 3:2 at 66%, die at most 24,258 um2 | release 1.2's, 189.54 x 127.98 um, 65.8% | 66.6% | SO10, `make footprint-check` |
| SLVT share | <= 28% of cells | 16.7% | 16.9% | SO10, `make cell-share-check` |
| static IR drop | 2% per rail | 1.63% (estimate) | 1.63% VDD, 1.38% VSS (estimate) | SO10, SO9 |
| DRC, LVS | no class beyond a stock block's | none, on 50 windows | none, on 50 windows | SO10, SO9 |
| candidate interval | <= 64 cycles | 63.77 | 63.77 | SO10, SO9 |
| candidate latency | <= 96 cycles | 89 | 89 | SO10, SO9 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | SO10, SO9 |
| coverage | 90% lines and branches | passed | 100%, 100% | SO10, SO9 |
| size | about 85,000 placed cells (estimate) | 49,256 synthesized, 64,497 placed | 49,256 synthesized, 67,912 placed | SO10, SO9 |

Release 1.3's own targets (specification, *Clock schedule and tree*; goals
in `signoff/cervera_me.toml` and own checks):

| Target | Limit | Release 1.3 | Release 1.2 | Run |
|---|---|---|---|---|
| hold insertions, counted on the final DEF | at most 1,500 | 1,160 | 6,642 by the same count | SO10, `make hold-insertion-check` |
| buffers above the leaves | at most 60, in the planned levels | 58; 6 stages to every `core_clk` register, 10 to every `fill_clk` register | 122; 7 or 8, and 5 | SO10, `make clock-level-check` |
| clock skew between registers of one clock | at most 25 ps at SS_aged | 20.7 ps | 19.3 ps | SO10 (goals) |
| port registers against their clock's mean arrival | within 30 ps | 10.4 ps | 7.5 ps | SO10 (goals) |
| clock wire below M6 above the leaves | limit 0 (open); at most 26.99 um and at the plan's 22.2 um | 22.46 um in 741 descents | 26.99 um in 837 | SO10, `make clock-layer-check` |
| setup at SS_aged, aged view | at least +25.0 ps | +27.9 ps | +25.0 ps | SO10 (goals) |
| power at TT | below 111.98 mW | 112.97 mW, **missed** (open); best other layout 112.35 mW (W14, run WP14) | 111.64 mW (SO9), 111.98 mW (SO8) | SO10 (goals), WP14 |
| cell area | below 9,155 um2 | 8,972.6 um2 | 9,155 um2 | SO10 (goals) |
| footprint | release 1.2's outline, pins, pin order, layers, macro row | no difference | | `make footprint-check` |

The sign-off power table's macro figure, 90.04 mW in runs SO11 and SO12,
counts the Liberty power of the 17 macros at TT with the workload's
activity (36.04 mW, of which 32.27 mW is the 16 window banks and 3.77 mW
the block queue) plus the limits' 54.0 mW, which the command adds to each
instance (3.0 mW a window bank and 6.0 mW for the block queue). The total
of 112.97 mW counts both, as release 1.2's 111.98 mW did.

Two results are specific to this job. Setup closes under the aged view with
+27.9 ps of slack. Clock wire above the leaf cells runs on M6 and M7,
apart from 22.46 um of jogs on M2 to M5 within 1 um of the pins, in 92
nets. Run records *Clock wire below M6 (D11 to D14)*, *Pins on the kit's
track grid (D15, D16)*, *Planned clock tree and hold at its cause (T1 to
T12)* and *Power below release 1.2's (W1 to W15)* give the cause and the
figures of each attempt.

## Hand-off

The hand-off views are written by `make handoff` from the routed database:
GDS, LEF abstract, Liberty models at SS_aged, TT and FF, the netlist with
its scan chains and one with supply pins, SPEF, and SDC per mode and
corner. The LEF abstract and the three models are committed under
`handoff/` (release 1.2's under `handoff/release_1.2/`), and the rebuilt
group holds them to the ones just built. For the SoC top the footprint is
release 1.2's: `make footprint-check` finds no difference in outline, pins,
pin shapes, layers or order, or in the row of macros. The models change
with the new trees (the *Integration notes* in `doc/` give the latencies).
`make top-route` routes a test top to the abstract at two origins, with the
flow's router and with OpenROAD's, under M8 and M9 supply straps that
continue the block's own and land on every shape of its supply pins.
`make model-check` compares the models with flat timing of the routed block
at SS_aged, TT and FF.

The block is one level, so flat timing across a hierarchy does not apply.

## Verification

The bench runs twelve runs, the early stop's directed cases among them as
the second part of `+test=config +seed=4 +then=early_stop +then_seed=13`.
The three hand faults of the early stop (threshold 512, no force to the
centre, no sub-pel gate) are faults of the configuration, since the default
mutant draw holds none of its logic. Release 1.4 changed the testbench and
the interface page for the survivors of release 1.3's review draws (run
record *Release 1.4, tests for the review draws' survivors (SO12)*). Every
run now checks in every cycle:

- the write-buffer term of `job_ready`, counted from the data beats sent,
  the start rule and the cost pass's store reads (interface page, *Block
  store writes*), exactly while the port is open or closed for lack of room
  alone;
- `res_data` while `res_valid` is low, which must hold outside a core reset
  and be the beat of a candidate with no block after one;
- `fill_tready` after the first beat of a load offered before its window's
  release, which must stay low until the releasing header has been
  accepted.

The swap run offers eight loads 0 to 3 fill cycles after the end of the
previous load of their window, and the backpressure run makes the write
buffer hold three beats with none arriving. The subpel run builds its 27
classes, 40 lane roundings and 72 divider boundary cases instead of drawing
for them, and `make bench-subpel-seeds` shows every seed from 1 to 30
reaching every class and rounding.

Run SO12 reached 100% of the RTL's lines (561 of 561) and branches (178 of
178), and passed every run on the synthesized and the routed netlist from
three random starts and from all ones. The mutant draws, on release 1.3's
testbench (runs SO11 and MS6 to MS8) and on release 1.4's (SO12 and MS10 to
MS12):

| Draw | Release 1.3, all / control | Release 1.4, all / control | Survivors on release 1.4 |
|---|---|---|---|
| default (seed 1) | 28/30, 20/20 (SO11) | 28/30, 20/20 (SO12) | 18, 30 |
| seed 2 | 28/30, 18/20 (MS6) | 29/30, 19/20 (MS10) | 16, 103 |
| seed 3 | 28/30, 15/20 (MS7) | 28/30, 16/20 (MS11) | 2, 9, 90, 92, 94, 107 |
| seed 4 | 26/30, 17/20 (MS8) | 26/30, 18/20 (MS12) | 6, 14, 17, 28, 93, 95 |

Four of the five mutants named for release 1.4 are caught: seed 2 mutants
5 and 94 by the write-buffer term, seed 3 mutant 97 and seed 4 mutant 99 by
the early loads. Seed 4 mutant 93 (`sum_valid_q` held at 1 as the SAD
register's enable) survives the bench and is not caught. It changes
`res_data` only while the core reset acts, where the result register is
loaded from the result stage's own registers and the interface leaves
`res_data` undefined. `make proof-sad-enable` proves that (runs PF1 and
PF2, record *Proof of the SAD register's enable (PF1, PF2)*): from any
start, once the core reset has acted for four cycles, and for every input
that keeps the interface's reset rule, the mutant's credits equal the
design's in every cycle, and its `res_valid` and `res_data` equal the
design's in every cycle outside a core reset. The proof is by k-induction
in SymbiYosys, on the mutant built as the design with a second SAD register
and a second result stage (`tb/proof/`), with the data that the claim does
not depend on (cost lanes, offsets, rate term, macro read data, the fill
side's window levels) cut into free inputs. A cover reaches a result after
the two registers have differed. Dropping the reset rule gives a
counterexample, a one-cycle reset while a candidate heads the queue, and a
sum that never restarts is not proved. The sign-off command still counts
the mutant as a survivor, since it judges `res_data` inside the reset too.
The lost resets of `average_valid_q` (seed 3 mutant 94) and
`read_valid1_q` (seed 2 mutant 103) are proved in the same way by `make
proof-lost-reset` (runs PF3 and PF4, record *Proofs of the lost resets (PF3,
PF4)*): from any start, once the core reset has acted for two cycles, and
for every input that keeps the reset rule, each mutant's register equals
the design's in every cycle outside the core reset. Their only readers
(`sum_valid_q` and the difference stage's clock gate, and `align_valid1_q`)
take them only outside the reset, so every other register and every port
of these mutants equals the design's in every cycle, the reset's included.
That step rests on reading the RTL for the readers, not on the proof. A
one-cycle reset, which the reset rule forbids, shows mutant 103.

Seed 2 mutant 1 (a low bit of one divider comparison), which the built
subpel run had lost, is caught by its divider boundary cases. For the other
survivors the table gives the reason, argued and not proved, that no port
shows them:

| Survivors (draw/number) | Change | Why no port shows it |
|---|---|---|
| 1/18 | window 1 bank 2 write enable stuck at 1 | the extra writes come only while the fill reset acts, to the last beat's address and then to address 0. They leave the data as it was, or land in rows 0 and 63 of list 1, which list 1 reads only with weight 0, or in a window that is loaded again before any candidate reads it |
| 1/30 | bit 0 of a partial sum of list 1's vertical interpolation inverted | bit 0 is that sum's lowest bit and carries nothing into bits 8 to 15 |
| 2/16, 3/9 | a window bank's write clock gate always open, or open outside reset and shut in it | the bank's write enable still selects every write |
| 3/92, 3/107 | a window bank's read clock gate open outside reset and shut in it | the read enable still selects every read |
| 4/14, 4/95 | a window bank's read enable stuck at 1 | its clock gate opens only for a read or in reset, so the extra reads come in reset, and no stage takes their data |
| 3/2 | `data_valid_q` of the window read reset to 1 | one more load of the row register after the reset, which is loaded again before any candidate uses it |
| 3/90, 4/6, 4/28 | the rate table's reset value | lambda resets to 0, so the rate term is 0, and beat 1 of a configuration packet sets lambda and the table together |
| 4/17 | the SAD store's clock gate shut in reset | the store has no reset, and each of its rows is written before it is read |

The RTL's assertions in the sequencer are disabled by the synchronized core
reset. From a random start that reset can be drawn inactive before the
reset input reaches it, and in the simulator a subpel run from random start
9 failed one of them (`free_entry`) at the first core edge, before the
reset had acted. `make bench-subpel-seeds` therefore starts from zeros, as
the sign-off command's bench does.

The equivalence proof of the routed netlist (`make equiv-final`) folds each
of the clock gates' copies into its gate after checking that both take the
same enable, test enable and clock, since the checker did not decide even a
single copy (`tools/README.rst`); the sign-off command's `equiv` and `rtl`
checks take the copies as they are.

Not done: no SoC top with its own cells was routed to the abstract.
LANES = 8 elaborates but is neither scheduled nor verified. The DRC deck
sees 50 of the die's 247 windows a run; runs DR8 to DR11 drew four more sets
of 50 on release 1.3's GDS and passed, and whether their draws overlap is
not known.

## RTL freeze

The RTL was frozen at commit b2b7abc. The measured synthesis gave 6,964.9 um2
of cells and 6,050.4 um2 of macros, and the 66% outline with a 20% repair
allowance is a die of 189.54 by 127.98 um (24,257 um2) around a core of
185.22 by 123.66 um. The row of 16 banks and eight 5 um channels is
173.76 um long and fits the core with 11.5 um to spare (design review R6).
After freeze an RTL change needs a reason from a report, a review or a
failing test. Release 1.3 takes ECO 1's patch into `rtl/` and `tb/`, which
the lock holds, and keeps the frozen outline: the floorplan stage prints the
outline that the folded RTL would give (185.00 by 123.39 um) beside it.

## Building

The test command is

    make ci

It runs the sign-off command's function groups (lock, design, bench,
coverage, mutants), the aged-view checks, the flow at full size through
detailed routing with a gate on router markers, unrouted nets, unconnected
supplies and negative slack, the sign-off command's early run on the placed
DEF, the floorplan check, the equivalence proof of the routed netlist
against the RTL, and the subpel run over seeds 1 to 30 with its damaged
input, and the proofs of three survivors with their damaged inputs.
`.ci/run` took 21 minutes on a clean clone of fb35f24 with an empty HOME
(run CI18, 19 passed). The other own checks and the whole sign-off run only
in `make signoff`.

| Target | What it builds or checks |
|---|---|
| `make views` | the aged slow view `build/views/SS_aged/*.lib` from the kit's SS libraries |
| `make synth` | the netlist, on the aged view |
| `make place`, `make final`, `make gds` | the layout stages, one database each under `build/pnr/` |
| `make signoff` | every own check with its damaged input, the hand-off views, then the sign-off command (`SIGNOFF_FLAGS` adds options such as `--record`) |
| `make layout-checks` | clock slew, clock layers, SLVT share, utilization, scan chains, hold insertions, clock tree levels |
| `make footprint-check` | the LEF abstract and the macro row against release 1.2's |
| `make scan-shift` | shift simulation through every chain of the routed netlist |
| `make xcheck`, `make bench-random-start` | the four-state reset check, and the reset runs from random starts |
| `make bench-subpel-seeds` | the subpel run for seeds 1 to 30, each reaching every class and lane rounding |
| `make proof-sad-enable` | the proof that seed 4 mutant 93 changes no port outside the core reset, and its cover (`checks/survivor_proof.tcl`) |
| `make proof-lost-reset` | the proof that the lost resets of seed 3 mutant 94 and seed 2 mutant 103 change their register only inside the core reset, and its covers |
| `make equiv`, `make equiv-final` | equivalence of the placed or routed netlist with the RTL (with the clock gates' copies folded, `make equiv-fold-bad`) |
| `make floorplan-check`, `make route-gate` | floorplan targets with every pin on the kit's track grid, and the routed layout gate |
| `make handoff` | GDS, LEF abstract, netlists, SPEF, Liberty models and SDC of the routed block, under `build/handoff/` |
| `make model-check` | the block's Liberty models against flat timing of the routed netlist with its SPEF, at SS_aged, TT and FF |
| `make top-route` | a test top routed to the LEF abstract at two origins, by the flow's router and by OpenROAD's, under M8/M9 supply straps |
| `make picture` | `doc/images/layout.png` from the routed DEF |
| `make power-estimate` | power of a layout database at TT with an earlier sign-off run's workload activity (`POWER_ODB`, `POWER_RUN`), for trials between sign-off runs; no sign-off figure |

Each own check has a target ending in `-bad` or `-bad-input` that feeds it a
damaged input and passes only if the check fails. Every stage runs at 8
threads and runs again only when the content of its inputs changes.
`build/` can be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenSTA, Verilator, KLayout, Yosys with its SystemVerilog frontend,
SymbiYosys and Yices (the proofs in `tb/proof/`), Tcl 8.6, GNU make, and the
four tools named
in the tools README (`tools/`) for synthesis, place and route, simulation and
equivalence. The kit is ASAP7 from the OpenROAD flow scripts' platform
folder (`$FLOW_HOME/platforms/asap7`), used where it is installed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.3 (release 1.2's, with ECO 1), one module per file |
| `sim/models/` | own simulation models of the two SRAM macros and the clock gate cell |
| `tb/` | the reference model, the top-level testbench, the benches of the own checks, the proof harnesses of three survivors (`tb/proof/`), and the open items (`tb/pending`) |
| `constraints/` | the SDC, by clock and interface, for both modes |
| `scripts/` | the aged view and its checks, scan shift inputs, the frozen pin table, the layout picture |
| `flow/` | one Tcl script per layout stage, and the frozen pin table |
| `checks/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits and the sign-off configuration with release 1.3's goals |
| `doc/` | the specification, the interface, the design review and integration notes |
| `handoff/` | the LEF abstract and Liberty models of release 1.3 that `make handoff` writes, for the SoC top, and release 1.2's under `handoff/release_1.2/` |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
