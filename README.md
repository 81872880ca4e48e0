# Cervera-ME

Cervera-ME is the bilateral-refined MVD search block of an automotive video
encoder. For every motion candidate that mode decision tries in the mode that
codes an MVD on list 0 only, it repeats the decoder's bilateral refinement of
list 1 (a 25-point integer search on alternate rows and a parametric sub-pel
step, stopped at the start when the two lists already agree), scores the
bi-prediction against the original block as SAD plus lambda times the MVD
rate, and keeps the best candidate of each block. It is one flat block on
ASAP7 with 16 window banks and a block queue, built for 1.35 GHz against an
aged timing view for a fifteen-year mission.

The repository builds two products from one RTL and one testbench:
`cervera_me`, with 16 pixel lanes, which takes a candidate every 64 cycles,
and the eight-lane derivative `cervera_me_l8`, which takes one every 120
cycles at about half the logic, on an outline of its own.

![Routed layout of release 1.6's 16-lane block (layout RM6, run SO15): the planned clock tree on M6 and M7 over the standard cells, the 16 window banks under the north strip and the block queue on the south edge](doc/images/layout.png)

The picture is the 16-lane block's routed layout of release 1.6 (layout
RM6, which SO15 rebuilt byte for byte), drawn by `make picture`. Registers
are darker than other cells, clock buffers and gates are black squares,
clock wire is drawn on M6 (red) and M7 (blue), and the M8/M9 straps are
grey.

## Status

Each release builds from its own commit with `make`, and
[Releases](doc/releases.rst) tells what each one holds and how it was
rebuilt. Release 1.6 adds the eight-lane derivative and makes a core reset
clear the fill side's load state, so that a power-up with `core_rst_n`
alone brings both designs up from any start state (interface, *Resets*).
Both designs were laid out again for it. The 16-lane block is signed off
by run SO15 and the derivative by run LF3, each one `make signoff` on a
clean checkout with SIGNOFF PASS.

| Release | Commit | Backed by (`make signoff` on a clean checkout) | What changed |
|---|---|---|---|
| 1.0 | 856c291 | SO4: SIGNOFF PASS, 30 checks | first sign-off on the revised locked limits, with the hand-off views |
| 1.1 | 4a0f726 | SO6: SIGNOFF PASS, 30 checks | pins on the kit's track grid, SLVT clock buffers by name, the top route and model checks |
| 1.2 | 2be528a | SO9 (`-j 2`): SIGNOFF PASS for `cervera_me` and `cervera_me-eco1`; release bars passed (SR3) | the early stop of the bilateral search (ECO 1), by a scripted stage |
| 1.3 | f7a6906 (layout of 1d4990c) | SO11: **SIGNOFF OPEN** on power; release bars failed on it (SR4) | ECO 1 in `rtl/`, clock trees built to plan, hold padded at its cause |
| 1.4 | d2df9fc (layout of 1.3) | SO12: **SIGNOFF OPEN** on power | testbench checks for the review draws' survivors |
| 1.5 | fd3af08 | SO14: **SIGNOFF PASS**, 30 checks, lock compared; release bars passed (SR5) | the block queue's clock gate (109.90 mW against 112.97 mW), tree outputs clear of the M5 straps, the model check on the models' own timer |
| 1.6 | 26db7e2 (16 lanes), 5705f86 (derivative) | SO15 and LF3: **SIGNOFF PASS**, 30 checks each, lock compared; release bars not run | the eight-lane derivative `cervera_me_l8`; a core reset clears the fill side's load state; both designs laid out again |

Open items are rows of `tb/pending`. For the 16-lane block, clock wire
below M6 above the leaves is 21.12 um in 743 descents, against a limit of 0
and under release 1.3's 22.46 um (layout RM6, `make clock-layer-check`).
For the derivative it is 18.61 um in 592 descents (layout RM4), and its
31.4 nm for each descent is over the derivative's own bound of 29.8 nm
([Releases, *Open items*](doc/releases.rst#open-items)). Figures marked as
estimates rest on the SRAMs' typical-only timing and power views.

## Targets

The 16-lane block's figures are from SO15 on layout RM6, and those of
earlier releases in [Releases](doc/releases.rst) and their run records.

| Target | Limit | Release 1.6 (SO15) |
|---|---|---|
| setup at SS_aged (aged view), func | 740 ps, slack >= 0 | +28.8 ps |
| hold at FF, unaged | slack >= 0 | +4.2 ps |
| shift mode, 200 MHz | slack >= 0 | met |
| window-fill clock | 1250 ps | met in every mode and corner |
| port budgets | job/result 300 in, 330 out; fill 680 | met |
| clock slew at every clock pin (`make clock-slew-check`) | 60 ps | 56.3 ps at SS_aged (RM6) |
| data slew, capacitance | 120 ps, kit x 0.8 | no pin over |
| clock wire below M6 above the leaves (`make clock-layer-check`) | 0 | 21.12 um in 94 nets (open) |
| signal layers | M1 to M7, M8/M9 power | M2 to M7 |
| pins, outline (`make footprint-check`) | on the edges; 3:2 at 66%, die at most 24,258 um2 | release 1.2's, 189.54 x 127.98 um, 66.2% |
| SLVT share (`make cell-share-check`) | <= 28% of cells | 17.6% |
| static IR drop | 2% per rail | 1.63% VDD, 1.38% VSS (estimate) |
| DRC, LVS | no class beyond a stock block's | none, on 50 windows; LVS passed |
| candidate interval, latency | <= 64 and <= 96 cycles | 63.77, 89 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 |
| coverage | 90% lines and branches | 100%, 100% (560 lines, 177 branches) |
| size | about 85,000 placed cells (estimate) | 49,598 synthesized, 64,885 placed |

Release 1.3's own targets, kept by release 1.6 (specification, *Clock
schedule and tree* and *Power at its cause*), as goals in
`signoff/cervera_me.toml` or own checks, on the same runs:

| Target | Limit | Release 1.6 |
|---|---|---|
| hold insertions (`make hold-insertion-check`) | at most 1,500 | 1,208 |
| buffers above the leaves (`make clock-level-check`) | at most 60, in the planned levels | 60; 6 stages to every `core_clk` register, 10 to every `fill_clk` register |
| clock skew within one clock | at most 25 ps at SS_aged | 23.8 ps |
| port registers against their clock's mean arrival | within 30 ps | 11.1 ps |
| clock wire below M6 above the leaves | 0 (open); at most release 1.3's 22.46 um | 21.12 um in 743 descents |
| setup at SS_aged, aged view | at least +25.0 ps | +28.8 ps |
| power at TT | below 111.98 mW | 110.05 mW |
| cell area (`make utilization-check`) | below 9,155 um2, utilization 63% to 69% | 9,061.0 um2, 66.2% |
| footprint (`make footprint-check`) | release 1.2's outline, pins, order, layers, macro row | no difference |

## Eight-lane derivative

`cervera_me_l8` has the block's ports, clocks, modes, corners and locked
limits at `LANES` = 8, with its own limits file for size and throughput.
Its RTL was frozen at a53da39 and its outline derived from that synthesis
(specification, *Eight-lane derivative*). Its figures are from the whole
run LF3 on its release layout RM4 and from the layout checks on RM4.
It is signed off by LF3 (SIGNOFF PASS, 30 checks).

| Target | Limit | `cervera_me_l8` |
|---|---|---|
| setup at SS_aged (aged view), func | 740 ps, slack >= 0 | +31.0 ps |
| hold at FF, unaged | slack >= 0 | +5.8 ps |
| data slew, capacitance | 120 ps, kit x 0.8 | no pin over |
| clock slew at every clock pin (`make l8-clock-slew-check`) | 60 ps | 52.0 ps at SS_aged (RM4) |
| clock skew within one clock | at most 25 ps | 21.2 ps |
| port registers against their clock's mean arrival | within 30 ps | 14.2 ps |
| clock wire below M6 above the leaves | 0; at most 29.8 nm a descent | 18.61 um in 592 descents, 31.4 nm each (open, `tb/pending`) |
| outline | 3:2 at 66%, die at most 19,565 um2 | 170.10 x 115.02 um, 67.2% (RM4) |
| SLVT share | at most 28% of cells | 17.7% (RM4) |
| static IR drop | 2% per rail | 1.64% VDD, 1.66% VSS (estimate) |
| power in the workload at TT | none | 100.42 mW (estimate) |
| DRC, LVS | no class beyond a stock block's | none, on 44 windows; LVS passed |
| candidate interval, latency | at most 128 and 160 cycles | 119.77, 145 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 |
| coverage | 90% lines and branches | 100%, 100% (577 lines, 185 branches) |
| size | about 50,000 cells (plan) | 31,779 synthesized, 43,509 placed |

Its own tree targets hold on RM4: six stages to every `core_clk` register
and ten to every `fill_clk` register, 59 buffers above the leaves (at most
60) and 1,180 hold insertions (at most 1,500). The fill port's registers
stand in a placement fence by the fill pins, and the north rib's east half
is cut in two (record *Layouts of the reset mend (RM1 to RM6)*).

## Hand-off

`make handoff` writes the views from the routed database: GDS, LEF
abstract, Liberty models at SS_aged, TT and FF, netlists with scan chains
and with supply pins, SPEF, and SDC per mode and corner. The abstract and
models are committed under `handoff/` (release 1.2's under
`handoff/release_1.2/`), and the rebuilt group holds them to the ones just
built. The footprint is release 1.2's, while the models change with the new
trees. The block is one level, so flat timing across a hierarchy does not
apply. The [Integration notes](doc/integration.rst) give the latencies, the
route trial (`make top-route`) and the model check (`make model-check`).

`make l8-handoff` writes the derivative's views, named `cervera_me_l8`, and
its abstract and models are committed under `handoff/cervera_me_l8/` from
its layout RM4. The footprint check holds release 1.2's 16-lane footprint
and does not apply to it.

## Verification

The testbench checks the block against its reference model in twelve runs,
which reach every line and branch of the RTL at both lane counts and pass
on the synthesized and routed netlists. One run powers the block up with
`core_rst_n` alone, as do the random-start runs (power-up from starts 1 to
8) and the four-state reset check, and each of them failed on the fill
port before release 1.6 (record *Power-up with the core reset alone (PU1
to PU10)*). The mutant draws on releases 1.4 to 1.6 caught 26 to 29 of 30
(SO12, MS10 to MS19, SO14, SO15). Three survivors have proofs that
confine them to the core reset (PF1 to PF5), and the others are argued.
The eight-lane derivative has draws of its own, whose one port-visible
survivor is now caught and three others proved (LM1 to LM9, PF6 to PF8).
[Verification](doc/verification.rst) gives the runs, the draws, every
survivor with its reason, the proofs and what was not done.

## RTL freeze

The 16-lane RTL was frozen at commit b2b7abc and the derivative's at
a53da39, and each outline follows from the synthesis measured then
(specification, *RTL freeze* and *Eight-lane derivative*). An RTL change
after freeze needs a reason from a report, a review or a failing test.
Release 1.5 changed the block queue for the power goal. Release 1.6
generalizes the engine and sequencer to both lane counts, which left the
16-lane netlist byte for byte as it was, and changes the fill port's reset
for the failing power-up above. The lock holds the two limits files. The
16-lane outline, pins, macro row and everything else that the SoC top sees
stay release 1.2's.

## Building

The test command is

    make ci

It builds the aged views and then runs one chain for each design, side by
side with pinned thread counts: the sign-off command's function groups, the
flow at full size through routing with the routed layout gate, the early
sign-off run, the floorplan checks, the equivalence proof of the routed
netlist, the subpel seeds and the survivors' proofs, each check with its
damaged input, and the aged-view checks once. The whole sign-off runs only
in `make signoff`. `.ci/run` took 45 minutes on a clean clone of 979aa82
with HOME unset, while the derivative's sign-off run LF2 shared the
machine for its first half (run CI25, 37 passed).

| Target | What it builds or checks |
|---|---|
| `make views`, `make synth` | the aged view from the kit's SS libraries, and the netlist on it |
| `make place`, `make final`, `make gds` | the layout stages, one database each under `build/pnr/` |
| `make signoff` | every own check with its damaged input, the hand-off views, then the sign-off command (`SIGNOFF_FLAGS`) |
| `make layout-checks` | clock slew, clock layers, SLVT share, utilization, scan chains, hold insertions, clock tree levels |
| `make footprint-check` | the abstract and macro row against release 1.2's |
| `make scan-shift` | shift through every chain of the routed netlist |
| `make xcheck`, `make bench-random-start` | four-state reset check, resets from random starts |
| `make bench-subpel-seeds` | the subpel run for seeds 1 to 30 |
| `make proof-sad-enable`, `make proof-lost-reset` | the survivors' proofs and covers (`checks/survivor_proof.tcl`) |
| `make proof-rate-reset`, `make proof-bad-wait`, `make proof-tie-break` | the same for survivors of the eight-lane draws |
| `make equiv`, `make equiv-final` | the placed or routed netlist against the RTL (gate copies folded, `make equiv-fold-bad`) |
| `make floorplan-check`, `make route-gate` | the floorplan with every pin on the track grid, and the routed layout gate |
| `make handoff` | the hand-off views, under `build/handoff/` |
| `make model-check` | the Liberty models against flat timing with SPEF, at SS_aged, TT and FF |
| `make top-route` | a test top routed to the abstract at two origins |
| `make picture` | `doc/images/layout.png` from the routed DEF |
| `make power-estimate` | power of a layout at TT with an earlier sign-off run's activity, for trials only |
| `make l8-synth`, `make l8-place`, `make l8-final`, `make l8-handoff` | the same stages and views for the eight-lane derivative `cervera_me_l8`, under `build/l8/` (`l8-TARGET` is `make DESIGN=cervera_me_l8 TARGET`) |

Each own check has a target ending in `-bad` or `-bad-input` that feeds it a
damaged input and passes only if the check fails. Every stage runs at 8
threads and again only when the content of its inputs changes. `build/` can
be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenSTA, Verilator, KLayout, Yosys with its SystemVerilog frontend,
SymbiYosys and Yices (the proofs in `tb/proof/`), Tcl 8.6, GNU make, and the
four tools named in the tools README (`tools/`) for synthesis, place and
route, simulation and equivalence. The kit is ASAP7 from the OpenROAD flow
scripts' platform folder (`$FLOW_HOME/platforms/asap7`), used where it is
installed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL for both lane counts, one module per file, and the derivative's top `cervera_me_l8` |
| `sim/models/` | simulation models of the two SRAM macros and the clock gate cell |
| `tb/` | the reference model, the testbench, the own checks' benches, the proof harnesses (`tb/proof/`), the open items (`tb/pending`) |
| `constraints/` | the SDC, by clock and interface, for both modes |
| `scripts/` | the aged view, scan shift inputs, the frozen pin table, the layout picture, the power diagnosis |
| `flow/` | one Tcl script per layout stage, and the frozen pin table |
| `checks/` | the project's own checks |
| `tools/` | all that is specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/`, `designs/` | the locked limits and sign-off configuration of each design, and the derivative's design file |
| `doc/` | the specification, the interface, the design review, the integration notes, verification (`doc/verification.rst`) and releases (`doc/releases.rst`) |
| `handoff/` | the LEF abstract and Liberty models that `make handoff` writes, for the SoC top: release 1.6's, release 1.2's under `handoff/release_1.2/` and the derivative's under `handoff/cervera_me_l8/` |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
