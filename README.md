# Cervera-ME

Cervera-ME is the bilateral-refined MVD search block of an automotive video
encoder. For every motion candidate that mode decision tries in the mode that
codes an MVD on list 0 only, it repeats the decoder's bilateral refinement of
list 1 (a 25-point integer search on alternate rows and a parametric sub-pel
step), scores the bi-prediction against the original block as SAD plus lambda
times the MVD rate, and keeps the best candidate of each block. It is one flat
block on ASAP7 with 16 window banks and a block queue, built for 1.35 GHz
against an aged timing view for a fifteen-year mission.

![Routed layout of run D14: the clock trunks on M6 and M7 over the standard cells, the row of 16 window banks under the north strip and the block queue on the south edge](doc/images/layout.png)

The picture shows the routed layout of run D14 (`build/pnr/final.def`). It is
a generated file, drawn by KLayout with `scripts/layout_picture.py` when
`make picture` is run (`PICTURE_DEF=` names another routed DEF). The 16
window banks stand in a row under the north strip of cells, and the block
queue sits on the south edge. Standard cells are drawn as a pale area with
the registers darker, and each clock buffer or clock gate as a black square.
Clock wire is shown on M6 (red) and M7 (blue) only, widened so that it can be
seen at this scale. Other signal wire, filler and tap cells are left out, and
the M8/M9 power straps are dotted grey.

## Status

The sign-off command gives **SIGNOFF PASS** on the routed layout of commit
89e9e15 (run SO2, `runs/signoff_so2.rst`), in both modes and at all three
corners, with the aged view as the slow corner. Since then the clock pins
have moved to M6 and M7, the M5 and M6 tracks have moved, and the tree
cells sit on the columns where the tracks meet (runs D11 to D14). On D14
the sign-off command's timing groups (slack, clocks, electrical) pass, with
+33.8 ps setup and +7.4 ps hold, and so does its drc group, but the whole
command has not run again.
The project's own checks pass, with one item open: 18.09 um of planar clock
wire below M6 above the leaf buffers, all of it in jogs of a few nanometres
between the vias down to the tree cells' pins (see `signoff/pending`).
`make handoff` writes the hand-off views of the routed block under
`build/handoff/`, and the LEF abstract and the Liberty models at the three
corners are also committed under `handoff/`. `make model-check` compares the
models with flat timing of the routed block at SS_aged and FF.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS_aged (aged view), func | 740 ps, slack >= 0 | +20.0 ps | SO2 |
| hold at FF, unaged | slack >= 0 | +7.4 ps | SO2 |
| shift mode, 200 MHz | slack >= 0 | +546 ps setup, +7.4 ps hold | SO2 |
| window-fill clock | 1250 ps | met in every mode and corner | SO2 |
| port budgets | job/result 300 in, 330 out; fill 680 | met (sdc, constrained, slack) | SO2 |
| clock slew at every clock pin | 60 ps | 38.2 ps worst (SS_aged) | D14, `make layout-checks` |
| data slew, capacitance | 120 ps, kit x 0.8 | no pin over | SO2 |
| clock wire below M6 above leaf buffers | 0 | 18.09 um of jogs at the pins in 156 nets, none away from them | D14, `make clock-layer-check` |
| signal layers | M1 to M7, M8/M9 power | M2 to M7 carry all signal wire | SO2 |
| outline | 3:2 at 66% | 189.54 x 127.98 um die, 68.4% after repair | SO2 |
| SLVT share | <= 28% of cells | 16.5% | D14, `make cell-share-check` |
| static IR drop | 2% per rail | 1.67% | SO2 |
| DRC, LVS | no class beyond a stock block's | none | SO2 |
| candidate interval | <= 64 cycles | 63.77 | SO2, bench `+test=workload` |
| candidate latency | <= 96 cycles | 89 | SO2, bench `+test=workload` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | SO2 |
| coverage | 90% lines and branches | 100%, 100% | SO2 |
| size | about 85,000 placed cells (estimate) | 49,461 synthesized, 73,922 placed | SO2 |

Two results are specific to this job. Setup closes under the aged view with
+20.0 ps of slack. Clock wire above the leaf buffers runs on M6 and M7,
apart from 18.09 um of jogs on M2 to M5 between the vias that come down to
the tree cells' M1 pins. The kit's M2 tracks never meet its M4 tracks, so a
stack from an M1 pin jogs at least 3 nm on M3, and no way down is a via stack
alone yet. Run record *Clock wire below M6 (D11 to D14)* gives the cause and
the figures.

The block is one level, so flat timing across a hierarchy does not apply.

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
| `make signoff` | every own check, then the whole sign-off command |
| `make layout-checks` | clock slew, clock layers, SLVT share, utilization, scan chains |
| `make scan-shift` | shift simulation through every chain of the routed netlist |
| `make xcheck`, `make bench-random-start` | the four-state reset check, and the reset runs from random starts |
| `make equiv`, `make equiv-final` | equivalence of the placed or routed netlist with the RTL |
| `make floorplan-check`, `make route-gate` | floorplan targets, and the routed layout gate |
| `make handoff` | GDS, LEF abstract, netlists, SPEF, Liberty models and SDC of the routed block, under `build/handoff/` |
| `make model-check` | the block's Liberty models against flat timing of the routed netlist with its SPEF |
| `make picture` | `doc/images/layout.png` from the routed DEF |

Each own check has a target ending in `-bad` or `-bad-input` that feeds it a
damaged input and passes only if the check fails. Every stage runs at 8
threads and runs again only when the content of its inputs changes.
`build/` can be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenSTA, Verilator, KLayout, Tcl 8.6, GNU make, and the four tools named
in `tools/README.rst` for synthesis, place and route, simulation and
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
