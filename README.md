# Cervera-ME

Cervera-ME is the bilateral-refined MVD search block of an automotive video
encoder. For every motion candidate that mode decision tries in the mode that
codes an MVD on list 0 only, it repeats the decoder's bilateral refinement of
list 1 (a 25-point integer search on alternate rows and a parametric sub-pel
step), scores the bi-prediction against the original block as SAD plus lambda
times the MVD rate, and keeps the best candidate of each block. It is one flat
block on ASAP7 with 16 window banks and a block queue, built for 1.35 GHz
against an aged timing view for a fifteen-year mission.

![Placed layout, run P8: window row under the north strip, block queue on the south edge](doc/images/layout.png)

The picture is the placed layout of run P8 (`make picture`, from
`scripts/layout_picture.tcl`).

## Status

**Not signed off.** The RTL, its reference model and testbench, the aged
view, the constraints and the flow through placement are in place. The flow
stops at placement: there is no clock tree, routing or GDS yet, so the
sign-off command's layout, timing and deck checks have nothing to read. Each
open item stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS_aged (aged view) | 740 ps, setup slack >= 0 | +7.0 ps placed, ideal clocks | P8 |
| window-fill clock | 1250 ps | met at placement | P8 |
| hold at FF | >= 0 | not run (no clock tree) | |
| port budgets | job/result 300 in, 330 out; fill 680 | constrained, early run passes | early run on P8 |
| modes | func and shift | both constrained; shift timing not run | early run on P8 |
| candidate interval | <= 64 cycles | 63.77 | bench `+test=workload` |
| candidate latency | <= 96 cycles | 89 | bench `+test=workload` |
| outline | 3:2 at 66% | 189.54 x 127.98 um die, 64.7% placed | P8 |
| SLVT share | <= 28% of cells | 15.9% | P8 |
| signal layers | M1 to M7, M8/M9 power | M2 to M7 set for routing; not routed | P8 |
| clock wire above leaf buffers below M6 | 0 | no clock tree yet | |
| static IR drop | 2% per rail | not run | |
| size | about 85,000 placed cells (estimate) | 49,478 synthesized, 64,501 placed | P8 |

All figures were measured on the RTL and testbench of commit 29501d5. The
bench figures come from `signoff run signoff/cervera_me.toml --only
lock,design,bench`, the layout figures from run P8 (`make place`), and the
runs are listed in `runs/runs.rst`.

## Building

The test command is

    make ci

It runs the sign-off command's function groups (lock, design, bench,
mutants), the aged-view checks, the flow at full size through placement, the
sign-off command's early run on the placed DEF and the floorplan check.
Other targets:

| Target | What it builds |
|---|---|
| `make views` | the aged slow view `build/views/SS_aged/*.lib` from the kit's SS libraries |
| `make synth` | the netlist, on the aged view |
| `make floorplan`, `make place` | the layout stages, one database each under `build/pnr/` |
| `make bench` | the testbench through the sign-off command |
| `make signoff-early` | the sign-off command's early run on the placed DEF |
| `make floorplan-check` | utilization, keep-outs, pin sides, macro orientation, routing layers |
| `make picture` | `doc/images/layout.png` from the latest DEF |

Every stage runs at 8 threads and runs again only when the content of its
inputs changes. `build/` can be a link to a cache folder.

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
| `tb/` | the reference model and the top-level testbench |
| `constraints/` | the SDC, by clock and interface, for both modes |
| `scripts/` | the aged view and its checks, the layout picture |
| `flow/` | one Tcl script per layout stage |
| `checks/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | the specification, the interface, the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
