# Cervera-ME

Cervera-ME is the bilateral-refined MVD search block of an automotive video
encoder. For every motion candidate that mode decision tries in the mode that
codes an MVD on list 0 only, it repeats the decoder's bilateral refinement of
list 1 (a 25-point integer search on alternate rows and a parametric sub-pel
step), scores the bi-prediction against the original block as SAD plus lambda
times the MVD rate, and keeps the best candidate of each block. It is one flat
block on ASAP7 with 16 window banks and a block queue, built for 1.35 GHz
against an aged timing view for a fifteen-year mission.

![Routed layout of run D16: the clock trunks on M6 and M7 over the standard cells, entering at the middle of the north edge, the row of 16 window banks under the north strip and the block queue on the south edge](doc/images/layout.png)

The picture shows the routed layout of run D16 (`build/pnr/final.def`). It is
a generated file, drawn by KLayout with `scripts/layout_picture.py` when
`make picture` is run (`PICTURE_DEF=` names another routed DEF). The 16
window banks stand in a row under the north strip of cells, and the block
queue sits on the south edge. Standard cells are drawn as a pale area with
the registers darker, and each clock buffer or clock gate as a black square.
Clock wire is shown on M6 (red) and M7 (blue) only, widened so that it can be
seen at this scale. Both clocks enter at the middle of the north edge. Other signal wire, filler and tap cells are left out, and
the M8/M9 power straps are dotted grey.

## Status

| Release | Commit | Backed by | What changed |
|---|---|---|---|
| 1.0 | 856c291 | run SO4, `make signoff` from a clean checkout of it: SIGNOFF PASS, 30 checks | first sign-off on the revised locked limits, with the hand-off views |
| 1.1 | 4a0f726 | run SO6, `make signoff` from a clean checkout of it: SIGNOFF PASS, 30 checks, lock and record included | every pin on the kit's track grid, a window at each pin in the LEF abstract, a top routed to the abstract at two origins, the TT model compared with flat timing, the clock trees built from SLVT buffers by name |

Each release builds from its own commit with `make`. Release 1.1 is commit
4a0f726, the commit that first carried its row here, and `make signoff` from
a clean checkout of it gives **SIGNOFF PASS** with 30 checks and every own
check passing (run SO6, run record *Release 1.1 (SO6)*), its figures held to
`runs/signoff.csv`. Later commits change documents and run records only.

`make signoff` from a clean checkout of commit 80cfa38, which has the
release's design and scripts, gave **SIGNOFF PASS** (run SO5, run record
*Whole sign-off with the pins on the kit's grid (SO5)*): the flow rebuilt everything to the GDS, all 22 own checks passed
with their damaged inputs, the hand-off views were written, and the sign-off
command passed in both modes and at all three corners, with the aged view as
the slow corner. `runs/signoff.csv` holds its figures, and the table below
gives them. SO5's clone stood where its lock group found no locked limits to
compare, and SO6 compared them.

One item is open, in `signoff/pending`: 26.99 um of planar clock wire below
M6 above the leaf buffers, all of it in jogs of a few nanometres between the
vias that come down to the tree cells' M1 pins, against a limit of zero.
Release 1.0's layout had 18.09 um. The moved M5 and M6 tracks and the tree
cells on aligned columns are kept, but the tree of release 1.1 has one level
more, so it comes down from M6 837 times against 678. Figures marked as
estimates rest on the SRAMs' typical-only timing and power views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS_aged (aged view), func | 740 ps, slack >= 0 | +25.0 ps | SO5 |
| hold at FF, unaged | slack >= 0 | +6.7 ps | SO5 |
| shift mode, 200 MHz | slack >= 0 | +566 ps setup, +6.7 ps hold | SO5 |
| window-fill clock | 1250 ps | met in every mode and corner | SO5 |
| port budgets | job/result 300 in, 330 out; fill 680 | met (sdc, constrained, slack) | SO5 |
| port skew at port registers | 37 ps core, 62.5 ps fill | 4.2 ps, 7.5 ps | SO5 |
| clock slew at every clock pin | 60 ps | 38.1 ps worst (SS_aged) | SO5, `make layout-checks` |
| data slew, capacitance | 120 ps, kit x 0.8 | no pin over | SO5 |
| clock wire below M6 above leaf buffers | 0 | 26.99 um of jogs at the pins in 244 nets, 0 of 837 ways down a via stack alone (open) | SO5, `make clock-layer-check` |
| signal layers | M1 to M7, M8/M9 power | M2 to M7 carry all signal wire | SO5 |
| pins | on the block's edges | every pin on the kit's track grid, M4 west and M7 north | SO5, `make floorplan-check` |
| outline | 3:2 at 66%, die at most 24,258 um2 | 189.54 x 127.98 um (24,257.3 um2), 66.6% after repair | SO5 |
| SLVT share | <= 28% of cells | 16.9% | SO5, `make cell-share-check` |
| static IR drop | 2% per rail | 1.67% VDD, 1.38% VSS (estimate) | SO5 |
| DRC, LVS | no class beyond a stock block's | none, on 50 windows a run and two more draws | SO5, DR6, DR7 |
| candidate interval | <= 64 cycles | 63.77 | SO5, bench `+test=workload` |
| candidate latency | <= 96 cycles | 89 | SO5, bench `+test=workload` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | SO5 |
| coverage | 90% lines and branches | 100%, 100% | SO5 |
| size | about 85,000 placed cells (estimate) | 49,461 synthesized, 67,907 placed | SO5 |
| power | none set | 113.0 mW in the workload at TT (estimate) | SO5 |

Two results are specific to this job. Setup closes under the aged view with
+25.0 ps of slack. Clock wire above the leaf buffers runs on M6 and M7, apart
from 26.99 um of jogs on M2 to M5 within 1 um of the pins, in 244 nets. Each
of the 837 ways down from M6 to a tree cell's pin has vias on every layer but
jogs 32 nm on average, so none is a via stack alone. The kit's M2 tracks lie
on odd nanometres and its M4 tracks on even ones, so a stack from an M1 pin
always jogs at least 3 nm on M3, and a tree cell cannot put both its input
and its output on the columns where the moved M5 tracks meet M3. Run records
*Clock wire below M6 (D11 to D14)* and *Pins on the kit's track grid (D15,
D16)* give the cause and the figures of each attempt.

The hand-off views are written by `make handoff` from the routed database:
GDS, LEF abstract, Liberty models at SS_aged, TT and FF, the netlist with its
scan chains and one with supply pins, SPEF, and SDC per mode and corner. The
LEF abstract and the three models are committed under `handoff/`, and the
sign-off command's rebuilt group holds them to the ones just built. Every
pin lies on the kit's default track grid, and the abstract leaves a window
in its obstructions at each pin. `make top-route` routes a test top to the
abstract at two origins on the placement step of 1.728 by 2.16 um, with the
flow's router and with OpenROAD's, with no open net, no pin without access
and no router marker. `make model-check` compares the models with flat
timing of the routed block at SS_aged, TT and FF, within 2 ps (0.5 ps seen).
The *Integration notes* in `doc/` say how the SoC top uses them.

The block is one level, so flat timing across a hierarchy does not apply.

Not done: the route trial's top has ports only, so no SoC top with its own
cells and power grid was routed to the abstract, and M8 and M9 were not
routed in it. LANES = 8 elaborates but is neither scheduled nor verified.
The DRC deck sees 50 of the die's 247 windows a run, and the three draws
made on release 1.1's layout do not tell how many different windows they
covered. The sign-off command's rtl check rests 699
of its 25,989 compare points on 20,000 random cycles rather than a proof,
while eqcheck (`make equiv-final`) proves the routed netlist equal to the RTL
with `scan_en` held at 0.

## RTL freeze

The RTL was frozen at commit b2b7abc. The measured synthesis gave 6,964.9 um2
of cells and 6,050.4 um2 of macros, and the 66% outline with a 20% repair
allowance is a die of 189.54 by 127.98 um (24,257 um2) around a core of
185.22 by 123.66 um. The row of 16 banks and eight 5 um channels is
173.76 um long and fits the core with 11.5 um to spare (design review R6).
After freeze an RTL change needs a reason from a report, a review or a
failing test.

## Building

The test command is

    make ci

It runs the sign-off command's function groups (lock, design, bench,
coverage, mutants), the aged-view checks, the flow at full size through
detailed routing with a gate on router markers, unrouted nets, unconnected
supplies and negative slack, the sign-off command's early run on the placed
DEF, the floorplan check, and the equivalence proof of the routed netlist
against the RTL. It takes about ten minutes on this machine.

| Target | What it builds or checks |
|---|---|
| `make views` | the aged slow view `build/views/SS_aged/*.lib` from the kit's SS libraries |
| `make synth` | the netlist, on the aged view |
| `make place`, `make final`, `make gds` | the layout stages, one database each under `build/pnr/` |
| `make signoff` | every own check with its damaged input, the hand-off views, then the whole sign-off command (38 minutes from a clean checkout, run SO5; `SIGNOFF_FLAGS` adds options such as `--record`) |
| `make layout-checks` | clock slew, clock layers, SLVT share, utilization, scan chains |
| `make scan-shift` | shift simulation through every chain of the routed netlist |
| `make xcheck`, `make bench-random-start` | the four-state reset check, and the reset runs from random starts |
| `make equiv`, `make equiv-final` | equivalence of the placed or routed netlist with the RTL |
| `make floorplan-check`, `make route-gate` | floorplan targets with every pin on the kit's track grid, and the routed layout gate |
| `make handoff` | GDS, LEF abstract, netlists, SPEF, Liberty models and SDC of the routed block, under `build/handoff/` |
| `make model-check` | the block's Liberty models against flat timing of the routed netlist with its SPEF, at SS_aged, TT and FF |
| `make top-route` | a test top routed to the LEF abstract at two origins, by the flow's router and by OpenROAD's |
| `make picture` | `doc/images/layout.png` from the routed DEF |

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
| `rtl/` | the RTL, one module per file |
| `sim/models/` | own simulation models of the two SRAM macros and the clock gate cell |
| `tb/` | the reference model, the top-level testbench and the benches of the own checks |
| `constraints/` | the SDC, by clock and interface, for both modes |
| `scripts/` | the aged view and its checks, scan shift inputs, the layout picture |
| `flow/` | one Tcl script per layout stage |
| `checks/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | the specification, the interface, the design review and integration notes |
| `handoff/` | the LEF abstract and Liberty models of the block that `make handoff` writes, for the SoC top |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
