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
trees built to a plan and hold met at its cause.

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

Each release builds from its own commit with `make`, and `make signoff`
rebuilds it from a clean checkout and runs the sign-off. Release 1.2 is
rebuilt from commit 2be528a: there `make` rebuilds release 1.1's routed
database, holds its DEF to that of run D16 and runs the ECO stage on it,
and `make -j 2 signoff` signs off both configurations, `cervera_me` and
`cervera_me-eco1`. At release 1.3 the ECO's patches, stage and
configuration are retired, since `rtl/` and `tb/` hold the patched RTL and
testbench, unchanged, and equal the lock.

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
clean clone of 7242577 passed in 14 minutes (13 passed).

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
mutant draw holds none of its logic. RTL and testbench are locked for this
release, so the tests that the review draws of release 1.2 asked for wait:

- the fill port's `free` and `loaded_q` shortly after a window-1 load (seed
  4 mutant 99, seed 3 mutant 97), which a second load offered within about
  three fill cycles could reach;
- the block queue's room at exactly three entries (seed 2 mutants 5 and
  94), which moves `job_ready` by a cycle in a way that the interface
  allows and no cycle-exact model checks;
- `sum_valid_q` held high (seed 4 mutant 93), which changes only
  `res_data` while `res_valid` is low.

Of the other survivors, we argue these unreachable at the ports or
power-only, without a proof: the rate table's reset value, the lost resets
of `read_valid1_q` and `average_valid_q`, `data_valid_q` of the window read
reset to 1, the window RAMs' clock gates and read enables in reset, and the
SAD store gate closed in reset (record *Release 1.2 (SO9)*). The subpel
run's own searches for candidate classes and lane roundings can run out of
draws on some seeds (14, 20 and 26 of 1 to 30), never with a result
mismatch; the committed seed passes. On release 1.3 the review draws with
seeds 2, 3 and 4 (runs MS6 to MS8) caught 28 of 30 and 18 of 20, 28 of 30
and 15 of 20, and 26 of 30 and 17 of 20, and left survivors only of the
kinds above (record *Release 1.3, whole run with the power goal open
(SO11)*).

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
DEF, the floorplan check, and the equivalence proof of the routed netlist
against the RTL. It took 14 minutes on a clean clone of 7242577. The other own checks
and the whole sign-off run only in `make signoff`.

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
and OpenSTA, Verilator, KLayout, Tcl 8.6, GNU make, and the four tools named
in the tools README (`tools/`) for synthesis, place and route, simulation and
equivalence. The kit is ASAP7 from the OpenROAD flow scripts' platform
folder (`$FLOW_HOME/platforms/asap7`), used where it is installed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.3 (release 1.2's, with ECO 1), one module per file |
| `sim/models/` | own simulation models of the two SRAM macros and the clock gate cell |
| `tb/` | the reference model, the top-level testbench, the benches of the own checks, and the open items (`tb/pending`) |
| `constraints/` | the SDC, by clock and interface, for both modes |
| `scripts/` | the aged view and its checks, scan shift inputs, the frozen pin table, the layout picture |
| `flow/` | one Tcl script per layout stage, and the frozen pin table |
| `checks/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits and the sign-off configuration with release 1.3's goals |
| `doc/` | the specification, the interface, the design review and integration notes |
| `handoff/` | the LEF abstract and Liberty models of release 1.3 that `make handoff` writes, for the SoC top, and release 1.2's under `handoff/release_1.2/` |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
