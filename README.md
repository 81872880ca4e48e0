# Cervera-ME

Cervera-ME is the bilateral-refined MVD search block of an automotive video
encoder. For every motion candidate that mode decision tries in the mode that
codes an MVD on list 0 only, it repeats the decoder's bilateral refinement of
list 1 (a 25-point integer search on alternate rows and a parametric sub-pel
step), scores the bi-prediction against the original block as SAD plus lambda
times the MVD rate, and keeps the best candidate of each block. It is one flat
block on ASAP7 with 16 window banks and a block queue, built for 1.35 GHz
against an aged timing view for a fifteen-year mission. Release 1.2 adds the
decoder's early stop: a candidate whose two lists already agree at the
initial position (centre cost below 256) is not refined. It was made as an
ECO, ECO 1, on release 1.1's routed layout.

![Routed layout of release 1.2 (run EC2): the clock trunks on M6 and M7 over the standard cells, entering at the middle of the north edge, the row of 16 window banks under the north strip and the block queue on the south edge](doc/images/layout.png)

The picture shows the routed layout of release 1.2, run EC2
(`build/eco1/pnr/final.def`), which draws the same as release 1.1's D16
because ECO 1 added five small cells and no clock wire. It is a generated
file, drawn by KLayout with `scripts/layout_picture.py` when `make picture
PICTURE_DEF=build/eco1/pnr/final.def` is run. The 16 window banks stand in a
row under the north strip of cells, and the block queue sits on the south
edge. Standard cells are drawn as a pale area with the registers darker, and
each clock buffer or clock gate as a black square. Clock wire is shown on M6
(red) and M7 (blue) only, widened so that it can be seen at this scale. Both
clocks enter at the middle of the north edge. Other signal wire, filler and
tap cells are left out, and the M8/M9 power straps are dotted grey. The
ECO's patch is drawn in `doc/images/eco1_patch.png` (`make eco-picture`).

## Status

| Release | Commit | Backed by | What changed |
|---|---|---|---|
| 1.0 | 856c291 | run SO4, `make signoff` from a clean checkout of it: SIGNOFF PASS, 30 checks | first sign-off on the revised locked limits, with the hand-off views |
| 1.1 | 4a0f726 | run SO6, `make signoff` from a clean checkout of it: SIGNOFF PASS, 30 checks, lock and record included | every pin on the kit's track grid, a window at each pin in the LEF abstract, a top routed to the abstract at two origins, the TT model compared with flat timing, the clock trees built from SLVT buffers by name |
| 1.2 | 2be528a | run SO9, `make -j 2 signoff` from a clean checkout of it: SIGNOFF PASS for `cervera_me` (30 checks) and for `cervera_me-eco1` (32 checks, frozen, goals, faults and record included), every own check on both layouts; release bars passed (SR3); the same layout passed SO8 (with `--record`) and SR2 at da1a518 | the early stop of the bilateral search (ECO 1), made by the scripted stage `flow/eco1.tcl` on release 1.1's routed layout; the shipped layout is release 1.1's with ECO 1 |

Each release builds from its own commit with `make`. Release 1.2 ships
release 1.1's layout with ECO 1. Its RTL and testbench changes are the
patches in `eco/`, which make applies to a copy under `build/eco1/src`,
while `rtl/` and `tb/` stay release 1.1's and are locked. `make` rebuilds
release 1.1's routed database from the frozen scripts, holds its DEF to
that of run D16, and runs the ECO stage on it. The ECO has its own sign-off
configuration, `signoff/cervera_me_eco1.toml` (`cervera_me-eco1`), with
the same locked limits, a frozen table that keeps the ports, pins, pin
order, outline, placement and clock tree of release 1.1, and the ECO's own
goals. `signoff/cervera_me.toml` stays the configuration of release 1.1's
layout.

Release 1.2 is commit 2be528a. `make -j 2 signoff SIGNOFF_FLAGS="-j 6"`
from a clean checkout of it (run SO9, run record *Release 1.2 (SO9)*)
rebuilt both layouts, passed all 24 own checks of release 1.1's layout and
all 19 of the ECO's with their damaged inputs, and gave **SIGNOFF PASS**
for both `cervera_me` and `cervera_me-eco1`, each with its record compared
against `runs/signoff.csv`. The ECO's configuration caught all four planted
faults. The layout, the flow and the hand-off views are those of commit
da1a518, which had passed SO8 with `--record` (the run that wrote the ECO's
rows in `runs/signoff.csv`) and the release bars, `signoff run --release`,
with 32 checks (run SR2). Since then only the ECO's testbench patch
changed, and the release bars on SO9's build passed again with 32 checks
(run SR3).

One item is open, in `signoff/pending`: 26.99 um of planar clock wire below
M6 above the leaf buffers, all of it in jogs of a few nanometres between the
vias that come down to the tree cells' M1 pins, against a limit of zero.
ECO 1 leaves it at 26.99 um, equal to release 1.1's and not more, which is
the ECO's own figure. Release 1.0's layout had 18.09 um. The moved M5 and M6
tracks and the tree cells on aligned columns are kept, but the tree of
release 1.1 has one level more, so it comes down from M6 837 times against
678. Figures marked as estimates rest on the SRAMs' typical-only timing and
power views.

The block's targets, measured on the ECO's layout in SO9, and release 1.1's
in SO5:

| Target | Limit | Release 1.2 (ECO 1) | Release 1.1 | Run |
|---|---|---|---|---|
| setup at SS_aged (aged view), func | 740 ps, slack >= 0 | +25.0 ps | +25.0 ps | SO9, SO5 |
| hold at FF, unaged | slack >= 0 | +6.7 ps | +6.7 ps | SO9, SO5 |
| shift mode, 200 MHz | slack >= 0 | +566 ps setup, +6.7 ps hold | the same | SO9, SO5 |
| window-fill clock | 1250 ps | met in every mode and corner | the same | SO9, SO5 |
| port budgets | job/result 300 in, 330 out; fill 680 | met (sdc, constrained, slack) | the same | SO9, SO5 |
| clock slew at every clock pin | 60 ps | 38.1 ps worst (SS_aged) | 38.1 ps | EC2 and D16, `make eco-layout-checks` |
| data slew, capacitance | 120 ps, kit x 0.8 | no pin over | no pin over | SO9, SO5 |
| clock wire below M6 above leaf buffers | 0 | 26.99 um in 244 nets (open) | 26.99 um (open) | EC2, D16, `make clock-layer-check` |
| signal layers | M1 to M7, M8/M9 power | M2 to M7 carry all signal wire | the same | SO9, SO5 |
| pins | on the block's edges | every pin on the kit's track grid, M4 west and M7 north | the same | SO9 (frozen), `make floorplan-check` |
| outline | 3:2 at 66%, die at most 24,258 um2 | 189.54 x 127.98 um (24,257.3 um2), 66.6% | the same | SO9, SO5 |
| SLVT share | <= 28% of cells | 16.9% | 16.9% | EC2, D16, `make cell-share-check` |
| static IR drop | 2% per rail | 1.63% VDD, 1.38% VSS (estimate) | 1.67% VDD, 1.38% VSS (estimate) | SO9, SO5 |
| DRC, LVS | no class beyond a stock block's | none, on 50 windows | none, on 50 windows a run and two more draws | SO9; SO5, DR6, DR7 |
| candidate interval | <= 64 cycles | 63.77 | 63.77 | SO9, SO5, bench `+test=workload` |
| candidate latency | <= 96 cycles | 89 | 89 | SO9, SO5, bench `+test=workload` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (draw of the patched RTL) | 28 of 30, 20 of 20 | SO9, SO5 |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | SO9, SO5 |
| size | about 85,000 placed cells (estimate) | 49,256 synthesized (patched RTL), 67,912 placed | 49,461 synthesized, 67,907 placed | SO9, SO5 |
| power | none set | 111.6 mW in the workload at TT (estimate) | 113.0 mW (estimate) | SO9, SO5 |

ECO 1's own targets, from its configuration's goals and frozen table:

| ECO target | Limit | Measured | Run |
|---|---|---|---|
| cells added | at most 200 | 5 (AND4, AND3, AND2, BUF, OR2) | EC2, SO9 |
| nets rerouted | at most 1,000 | 15 (13 touched, 2 neighbours) | EC2, SO9 |
| start cells moved, removed, resized | none | 0, 0, 0 | EC2, SO9 |
| ports, pins, pin order, outline, clock tree | kept | kept, no `except` entry | SO9 (frozen) |
| clock wire below M6, against release 1.1's 26.99 um | no increase | 26.99 um | EC2 |
| equivalence of the routed netlist with the patched RTL | proved | proved (`make eco-equiv`, in CI) | EC2 |
| patched testbench on release 1.1's search engine | must fail | fails (a fault of the configuration) | SO9 |
| the early stop's logic broken by hand (threshold 512, no force to the centre, no sub-pel gate) | bench must fail | each of the three faults fails the bench | SO9 |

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

The hand-off views of release 1.2 are written by `make eco-handoff` from
the ECO's routed database: GDS, LEF abstract, Liberty models at SS_aged, TT
and FF, the netlist with its scan chains and one with supply pins, SPEF, and
SDC per mode and corner. The LEF abstract and the three models are
committed under `handoff/` (release 1.1's under `handoff/release_1.1/`),
and each configuration's rebuilt group holds them to the ones just built.
For the SoC top only the function changes: the models move by at most
0.02 ps and the abstract not at all. Every
pin lies on the kit's default track grid, and the abstract leaves a window
in its obstructions at each pin. `make top-route` routes a test top to the
abstract at two origins on the placement step of 1.728 by 2.16 um, with the
flow's router and with OpenROAD's, with no open net, no pin without access
and no router marker. `make model-check` compares the models with flat
timing of the routed block at SS_aged, TT and FF, within 2 ps (0.5 ps seen);
`make eco-top-route` and `make eco-model-check` do the same on the ECO's
views.
The *Integration notes* in `doc/` say how the SoC top uses them.

The block is one level, so flat timing across a hierarchy does not apply.

The default mutant draw on the patched RTL holds none of the early stop's
logic, so three faults of the ECO's configuration break it by hand. In SO8
(commit da1a518) its survivors were mutants 18 and 90 (a window bank's
write enable stuck at 1, the class that also survives on release 1.1), 30
(bit 0 of the vertical interpolation's rounding constant, argued
unreachable at the ports on release 1.1) and 95 (`fill_tlast` stuck at 0 in
the fill port's loading state). The testbench patch then gained loads that
end on their first beat for each window, sub-pel quotients one or two short
of a step, and a block of twelve candidates whose best index the stop
moves from 11 to 10. With it, `make eco-function` at commit 8c80941 (run
EF1) caught 28 of 30 and 20 of 20, and only 18 and 30 survive, as in SO9.

The early stop's directed cases run as the second part of the bench run
`+test=config +seed=4 +then=early_stop +then_seed=13`, after a reset, so
that the bench, gate simulation and the release bars run them within the
bench's twelve runs. They fail on release 1.1's search engine at the first
stopped candidate, and with the threshold moved to 512 at the first
candidate with `E(0, 0)` = 256.

Other draws of the mutants on the patched RTL were run for review with
`--seed` at commit 8c80941 (runs MS2 to MS4). Seed 2 caught 28 of 30 and
18 of 20, seed 3 27 of 30 and 14 of 20, and seed 4 only 24 of 30, under the
bar of 26, and 17 of 20. None of them drew a mutant in the early stop's
logic. The testbench patch then gained three parts: stripe windows whose
search costs tie at dy = -1 and +1, candidates on which one unit less in a
single cost moves the sub-pel step (both in the subpel run), and thirty
blocks under a rarely ready result port (in the backpressure run). With
them, seed 4 catches 26 of 30 and 17 of 20 (run MS5 at 6001435), exactly on
the bar, and the default draw stays at 28 of 30 and 20 of 20 (run EF2).
The sign-off command's gate simulation of that testbench on the ECO's
synthesized and routed netlists passed 24 of 24 (run GS1). Seeds 2 and 3
were not run again through the sign-off command, and no whole sign-off run
has been made on this testbench yet.

Of the other survivors, we argue these unreachable at the ports or
power-only, without a proof:

- the rate table's reset value, which lambda, reset to 0 and written with
  the table, always multiplies by 0 before the first configuration packet
- lost resets of `read_valid1_q` and `average_valid_q`, whose sources are
  reset, so that they are 0 two cycles into a reset of at least 16
- `data_valid_q` of the window read reset to 1, which only loads `rows`
  once more before any qualified use
- the window RAMs' clock gates held open or closed in reset, and read
  enables held high, which change only the RAMs' clocks and reads while
  reset is asserted
- the SAD store gate closed in reset, whose unreset registers rows 0 to 3
  of each search rewrite before use

Still open are the fill port's `free` and `loaded_q` shortly after a
window-1 load (seed 4 mutant 99, seed 3 mutant 97), which a second load
offered within about three fill cycles could reach and no test yet offers,
the block queue's room at exactly three entries (seed 2 mutants 5 and 94),
which moves `job_ready` by a cycle in a way that the interface allows and
no cycle-exact model checks, and `sum_valid_q` held high (seed 4 mutant
93), which changes only `res_data` while `res_valid` is low.

The subpel run's own searches for candidate classes and lane roundings can
run out of draws. Over seeds 1 to 30 the patched testbench fails on 3 (14,
20, 26) and release 1.1's on 5, each time with a line of that search, such
as "subpel run did not reach class 'sx 0 short of 1'", and never with a
result mismatch. The committed seed 6 passes.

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
against the RTL. For ECO 1 it then runs the function groups on the patched
copy, the check that the rebuilt DEF is D16's, the ECO stage with its route
gate, and the equivalence proof of the ECO's routed netlist against the
patched RTL. The ECO's own checks on its layout and its whole sign-off run
only in `make signoff`, because together they take about 40 minutes.

| Target | What it builds or checks |
|---|---|
| `make views` | the aged slow view `build/views/SS_aged/*.lib` from the kit's SS libraries |
| `make synth` | the netlist, on the aged view |
| `make place`, `make final`, `make gds` | the layout stages, one database each under `build/pnr/` |
| `make signoff` | every own check with its damaged input on both layouts, both sets of hand-off views, then the sign-off command on both configurations (`make -j 2 signoff` runs them side by side; `SIGNOFF_FLAGS` adds options such as `--record`) |
| `make eco`, `make eco-gds` | the ECO stage on release 1.1's routed database, and its GDS, under `build/eco1/pnr/` |
| `make eco-own-checks`, `make eco-handoff` | the own checks and the hand-off views on the ECO's layout |
| `make eco-equiv`, `make eco-start-check` | the ECO's routed netlist against the patched RTL, and the rebuilt release DEF against D16's |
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
| `rtl/` | the RTL of release 1.1, one module per file |
| `eco/` | ECO 1's patches to the RTL and testbench, the patched copy's design file, and D16's DEF checksum |
| `sim/models/` | own simulation models of the two SRAM macros and the clock gate cell |
| `tb/` | the reference model, the top-level testbench and the benches of the own checks |
| `constraints/` | the SDC, by clock and interface, for both modes |
| `scripts/` | the aged view and its checks, scan shift inputs, the layout picture |
| `flow/` | one Tcl script per layout stage, and the ECO stage `flow/eco1.tcl` |
| `checks/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits, the sign-off configurations of release 1.1 and of ECO 1, and the open items |
| `doc/` | the specification, the interface, the design review and integration notes |
| `handoff/` | the LEF abstract and Liberty models of release 1.2 that `make eco-handoff` writes, for the SoC top, and release 1.1's under `handoff/release_1.1/` |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
