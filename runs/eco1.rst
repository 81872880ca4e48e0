ECO 1: early stop of the bilateral search (EC1, EC2)
====================================================

ECO 1 makes the search stop at its start when ``E(0, 0)`` is below 256, as
the decoder's refinement does (interface specification, *Early stop*). It is
the first functional change to a released layout, so release 1.1's RTL,
testbench and flow stay as they are, and the change is made on release
1.1's routed database by one scripted stage, ``flow/eco1.tcl``.

Start
-----

``make final`` rebuilt release 1.1's database from the frozen scripts at 8
threads. Its DEF has the md5 sum of run D16
(``a1b6f2398fad2e3880538bb957c65990``), which ``make eco-start-check``
compares and which a DEF with one line changed fails.

Patch
-----

The RTL patch (``eco/rtl.patch``) gates the ``refine_en`` that the minimum
and the error surface read with ``E(0, 0)`` at 256 or more. In the netlist,
``refine_en_q`` has three loads: a NOR2 of the force-to-centre condition, an
inverter pair in front of the axis enables, and a hold buffer that feeds the
scan input of the next flop in its chain. The stage finds that flop and the
seven flops of ``E(0, 0)`` bits 8 to 14 (``u_sad.g_store[2].stored[38]`` to
``[44]``) by name, joins new gates to their QN outputs, and moves the two
functional loads to the new net. The scan path keeps its hold buffer on the
old net. Each new cell goes to a target point, the fillers in a 3 by 1.4 um
window there are removed, and the placer legalizes the new cells with every
other cell locked. The fillers are then put back around them, the touched
nets lose their wires, and the global and detailed routers run
incrementally. The stage takes under a minute.

EC1
---

EC1 added three gates (AND4, AND3 and an AO21 for ``match | ~refine_en``)
at the median of the 39 pins that they reach. Those are mostly the row
store's, at (107, 66) um, while ``refine_en_q`` and both of its loads sit at
(31, 45) um, 80 um to the west. The flow's timing was unchanged, but the
sign-off command's electrical check found the AO21's output net and
``refine_en_q``'s own net, each now 80 um long, over the 120 ps slew limit:

.. code-block:: text

   fail slew/func/SS_aged: 6 pins over; worst _058433_/A 0.2052 ns (at most 0.12), rebuffer22303/A 0.2051 ns (at most 0.12)

The flow's own report showed the same six pins, but nothing in the stage
looked at it. The stage now stops on any slew or capacitance miss.

EC2
---

EC2 keeps each gate by the pins it serves and drives the long way with a
strong gate and one repeater:

.. code-block:: text

   eco1_high_and   AND4x1  ~E[11..14]                    by the row store
   eco1_low_and    AND3x1  ~E[8..10]                     by the row store
   eco1_match_and  AND2x4  E(0, 0) < 256                 by the row store
   eco1_match_buf  BUFx4   repeater                      halfway
   eco1_refine_or  OR2x2   match | ~refine_en  ->  the NOR2 and the inverter, by refine_en_q

.. code-block:: text

   eco1: store at (106.623, 67.095) um
   eco1: loads at (31.914, 45.225) um
   eco1: middle at (69.268, 56.16) um
   eco1: 185 fillers removed around the targets
   eco1: 13 nets to route again: _007428_ _007429_ _007430_ _007431_ _007432_ _007433_ _007434_ _007687_ eco1_high_zero eco1_low_zero eco1_centre_match eco1_centre_match_west eco1_refine_go_n
   final: 0 router markers
   eco1: through the patch, setup 148.1 ps, hold 66.6 ps
   eco1: 0 pins over the slew limit, 0 over the capacitance limit

.. image:: ../doc/images/eco1_patch.png
   :alt: The patch: the row store's gates at the east end, the repeater in the middle and the OR at the west end, with the touched nets' wires by layer

The picture (``make eco-picture``) shows the five cells enlarged in yellow
and the touched nets' wires by layer, over the placed cells, with the
window banks at the top and the block queue at the bottom.

Result
------

The sign-off command's frozen check, against the rebuilt DEF of release
1.1, found the ports, pins, pin order, outline, placement and clock tree
unchanged:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   figures: cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

Fifteen nets changed their wires: the 13 touched ones and two neighbours
(``_019372_`` and ``net1703``, both signal nets), which the detailed router
moved. The removed and replaced fillers are not counted as moved cells. The
patch's paths have 148 ps of setup slack and 67 ps of hold slack, so every
worst path stays where it was.

=================================  ==============  ==============  ==============
Figure                             D16             EC1             EC2
=================================  ==============  ==============  ==============
cells added, nets rerouted                         3, 12           5, 15
setup at SS_aged, func (ps, flow)  +19.9           +19.9           +19.9
hold at FF (ps, flow)              +5.6            +5.6            +5.6
setup, hold through the patch                      +125.8, +127.4  +148.1, +66.6
pins over the slew limit           0               6 (205 ps)      0
router markers                     0               0               0
clock wire below M6 (um)           26.99           26.99           26.99
=================================  ==============  ==============  ==============

The worst setup path is ``u_job.beat_q[82]`` to ``u_job.rate_q[8]`` and the
worst hold path ``u_engine.u_vertical0.samples[2]`` to ``samples[10]`` in
all three. The sign-off command's timing of EC2 gives +25.0 ps of setup at
SS_aged and +6.7 ps of hold at FF, the figures of SO5. The clock tree and
its wires were not touched. The hand-off models of EC2 differ from release
1.1's by at most 0.02 ps in any table value, although about 10,000 lines of
each change in the last digit, and the largest ``core_clk`` latency, at the
block queue's clock pin, by 0.1 ps. The two SPEF files written by ``make
handoff`` and ``make eco-handoff`` explain it. Apart from the five new nets,
1,040 nets have a different total capacitance, with a median change of
0.0013 fF, because the new wires couple to the nets that they pass on the
same and the adjacent layers. Among them are 46 clock nets (up to 0.1 fF on
``clknet_leaf_3__009104_``), whose wires are unchanged but whose coupling
moves every clock arrival, and so every clock-to-output and setup arc of
the models, by a few femtoseconds.

Equivalence
-----------

``make eco-equiv`` proves the ECO's routed netlist equal to the patched RTL
in about 20 s, with the resynthesized patched RTL's stages as hints (EC1 and
EC2). With release 1.1's synthesis stages as hints, the proof of EC1 had not
ended after 13 minutes and was stopped. ``make eco-equiv-bad`` turns the
patch's AND4 into an OR4, and the proof fails (NOT-EQUIVALENT after 6.5
minutes on EC1).

Checks on the ECO's layout
--------------------------

``make eco-own-checks`` runs the release's own checks on the ECO's files,
each with its damaged input: the floorplan and pin-grid checks, the route
gate, clock slew at every clock pin at SS_aged, TT and FF in both modes,
the clock wire below M6, the SLVT share, utilization, the scan chain order,
the scan shift simulation through all 16 chains, the four-state reset check
on the routed netlist, the model check at all three corners and the
top-level route trial at both origins with both routers. All passed, and
every damaged input was refused. The clock wire below M6 stays at 26.99 um
in 244 nets, equal to release 1.1's and still against a limit of zero.
