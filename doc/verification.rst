Verification
============

Cervera-ME is verified by its top-level testbench (``tb/cervera_me_tb.sv``),
which drives the ports and checks every result against the reference model
(``tb/cme_model.sv``), by the mutants that the sign-off command draws, and
by proofs for three of the mutants that survive. Bench runs are named by
their plusargs (``+test=NAME``).

Bench runs
----------

The bench has twelve runs. The early stop's directed cases are among them,
as the second part of the run
``+test=config +seed=4 +then=early_stop +then_seed=13``. The three hand faults of the early stop (threshold 512, no
force to the centre, no sub-pel gate) are faults of the configuration,
since the default mutant draw holds none of the stop's logic.

Release 1.4 changed the testbench and the interface page for the survivors
of release 1.3's review draws (record *Release 1.4, tests for the review
draws' survivors (SO12)*). Every run now checks three rules in every cycle:

* The write-buffer term of ``job_ready``, counted from the data beats sent,
  the start rule and the cost pass's store reads (interface page, section
  *Block store writes*). It must hold exactly while the port is open, or
  closed for lack of room alone.
* ``res_data`` while ``res_valid`` is low. It must hold outside a core
  reset, and be the beat of a candidate with no block after one.
* ``fill_tready`` after the first beat of a load offered before its
  window's release. It must stay low until the releasing header has been
  accepted.

The swap run offers eight loads 0 to 3 fill cycles after the end of the
previous load of their window, and the backpressure run makes the write
buffer hold three beats with none arriving. The subpel run builds its 27
classes, 40 lane roundings and 72 divider boundary cases instead of drawing
for them, and ``make bench-subpel-seeds`` shows every seed from 1 to 30
reaching every class and rounding.

Run SO12 reached 100% of the RTL's lines (561 of 561) and branches (178 of
178). Gate-level simulation passed every run on the synthesized and the
routed netlist, from three random starts and from all ones. Release 1.5's
RTL adds no line or branch that the coverage counts, and CI19 reached the
same 561 and 178.

The RTL's assertions in the sequencer are disabled by the synchronized core
reset. From a random start that reset can be drawn inactive before the
reset input reaches it, and in the simulator a subpel run from random start
9 failed one of them (``free_entry``) at the first core edge, before the
reset had acted. ``make bench-subpel-seeds`` therefore starts from zeros, as
the sign-off command's bench does.

Mutant draws
------------

The sign-off command's mutants group runs the default draw (seed 1), and
the review draws use seeds 2 to 4. Each draw gives two counts, the mutants
caught of all 30 and of the 20 control mutants. The table gives them on
release 1.3's testbench (runs SO11 and MS6 to MS8), on release 1.4's (SO12
and MS10 to MS12) and on release 1.5's RTL with release 1.4's testbench,
which the lock holds (CI19 and MS13 to MS15). A mutant is named by its
draw's seed and its number, so 4/93 is seed 4 mutant 93.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.3, all / control
     - Release 1.4, all / control
     - Release 1.5, all / control
     - Survivors on releases 1.4 and 1.5
   * - default (seed 1)
     - 28/30, 20/20 (SO11)
     - 28/30, 20/20 (SO12)
     - 29/30, 20/20 (SO14), 28/30, 20/20 (CI19)
     - 18, 30 (18 alone in SO14)
   * - seed 2
     - 28/30, 18/20 (MS6)
     - 29/30, 19/20 (MS10)
     - 29/30, 19/20 (MS13)
     - 16, 103
   * - seed 3
     - 28/30, 15/20 (MS7)
     - 28/30, 16/20 (MS11)
     - 28/30, 16/20 (MS14)
     - 2, 9, 90, 92, 94, 107
   * - seed 4
     - 26/30, 17/20 (MS8)
     - 26/30, 18/20 (MS12)
     - 26/30, 18/20 (MS15)
     - 6, 14, 17, 28, 93, 95

Release 1.5's block queue gate changed no draw. The sign-off command draws
each mutant from its expression's own text, and none of the four draws
took an expression of the new gate, so they hold release 1.4's mutants and
the same ones survive. In SO14 the command's own proof decided default
mutant 30 (a low bit of list 1's vertical interpolation) equivalent and
drew another in its place, which was caught, so that draw read 29/30. In
CI19 the same proof was still undecided after its time, and the mutant
counted as a survivor. The argument for it below stands either way.

Survivors
---------

Four of the five mutants named for release 1.4 are caught: seed 2 mutants
5 and 94 by the write-buffer term, and seed 3 mutant 97 and seed 4 mutant
99 by the early loads. Seed 4 mutant 93 survives the bench and is not
caught. Seed 2 mutant 1 (a low bit of one divider comparison), which the
built subpel run had lost, is caught by its divider boundary cases.

Seed 4 mutant 93 and the lost resets of seed 3 mutant 94 and seed 2 mutant
103 are proved to stay inside the core reset (section *Proofs*). For the
other survivors the table gives the reason, argued and not proved, that no
port shows them.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Survivors (draw/number)
     - Change
     - Why no port shows it
   * - 1/18
     - window 1 bank 2 write enable stuck at 1
     - The extra writes come only while the fill reset acts, to the last
       beat's address and then to address 0. They leave the data as it was,
       or land in rows 0 and 63 of list 1, which list 1 reads only with
       weight 0, or in a window that is loaded again before any candidate
       reads it.
   * - 1/30
     - bit 0 of a partial sum of list 1's vertical interpolation inverted
     - Bit 0 is that sum's lowest bit and carries nothing into bits 8
       to 15.
   * - 2/16, 3/9
     - a window bank's write clock gate always open, or open outside reset
       and shut in it
     - The bank's write enable still selects every write.
   * - 3/92, 3/107
     - a window bank's read clock gate open outside reset and shut in it
     - The read enable still selects every read.
   * - 4/14, 4/95
     - a window bank's read enable stuck at 1
     - Its clock gate opens only for a read or in reset, so the extra reads
       come in reset, and no stage takes their data.
   * - 3/2
     - ``data_valid_q`` of the window read reset to 1
     - One more load of the row register after the reset, which is loaded
       again before any candidate uses it.
   * - 3/90, 4/6, 4/28
     - the rate table's reset value
     - Lambda resets to 0, so the rate term is 0, and beat 1 of a
       configuration packet sets lambda and the table together.
   * - 4/17
     - the SAD store's clock gate shut in reset
     - The store has no reset, and each of its rows is written before it
       is read.

Proofs
------

Seed 4 mutant 93 holds ``sum_valid_q`` at 1 as the SAD register's enable.
It changes ``res_data`` only while the core reset acts, where the result
register is loaded from the result stage's own registers and the interface
page leaves ``res_data`` undefined. ``make proof-sad-enable`` proves that
(runs PF1 and PF2, record *Proof of the SAD register's enable (PF1,
PF2)*). From any start, once the core reset has acted for four cycles, and
for every input that keeps the interface's reset rule, the mutant's credits
equal the design's in every cycle, and its ``res_valid`` and ``res_data``
equal the design's in every cycle outside a core reset. Both proofs and
their damaged inputs passed again on release 1.5's RTL (run PF5).

The proof is by k-induction in SymbiYosys, on the mutant built as the
design with a second SAD register and a second result stage
(``tb/proof/``). The data that the claim does not depend on (cost lanes,
offsets, rate term, macro read data, the fill side's window levels) is cut
into free inputs. A cover reaches a result after the two registers have
differed. Dropping the reset rule gives a counterexample, a one-cycle reset
while a candidate heads the queue, and a sum that never restarts is not
proved. The sign-off command still counts the mutant as a survivor, since
it judges ``res_data`` inside the reset too.

The lost resets of ``average_valid_q`` (seed 3 mutant 94) and
``read_valid1_q`` (seed 2 mutant 103) are proved in the same way by ``make
proof-lost-reset`` (runs PF3 and PF4, record *Proofs of the lost resets
(PF3, PF4)*). From any start, once the core reset has acted for two cycles,
and for every input that keeps the reset rule, each mutant's register
equals the design's in every cycle outside the core reset. Their only
readers (``sum_valid_q`` and the difference stage's clock gate, and
``align_valid1_q``) take them only outside the reset. Every other register
and every port of these mutants therefore equals the design's in every
cycle, the reset's included. That step rests on reading the RTL for the
readers, not on the proof. A one-cycle reset, which the reset rule forbids,
shows mutant 103.

Equivalence
-----------

The equivalence proof of the routed netlist (``make equiv-final``) folds
each of the clock gates' copies into its gate after checking that both take
the same enable, test enable and clock. We fold them because the checker
did not decide even a single copy (*Tools*, section *Notes on the tools*,
and record *Planned clock tree and hold at its cause (T1 to T12)*). ``make
equiv-fold-bad`` feeds it a copy with another gate's enable, which must be
refused. The sign-off command's ``equiv`` and ``rtl`` checks take the
copies as they are.

Eight-lane derivative
---------------------

``cervera_me_l8`` runs the same testbench and own benches, built with the
bench define of its design file (``CME_LANES=8``), which makes the bench,
the model and the reset and scan benches instantiate the eight-lane top.
Every simulator target runs for it as ``make l8-TARGET``, in
``build/l8/sim``. The table gives both lane counts.

.. list-table::
   :header-rows: 1

   * - Target
     - 16 lanes
     - 8 lanes
   * - ``xcheck``
     - pass, 0 unknown
     - pass, 0 unknown
   * - ``xcheck-bad``
     - refused (800 unknown)
     - refused (800 unknown)
   * - ``bench-subpel-seeds``
     - 30 of 30, 27 classes and 40 roundings each
     - 30 of 30, 27 classes and 48 roundings each
   * - ``bench-subpel-seeds-bad``
     - refused
     - refused
   * - ``bench-random-start``
     - 20 of 20
     - 15 of 20, start 2 fails in all five reset runs
   * - ``bench-random-start-bad``
     - refused (5 of 5 fail)
     - refused (5 of 5 fail)
   * - ``equiv-final``, ``equiv``
     - routed netlist equivalent (CI21)
     - placed netlist equivalent
   * - sign-off function groups
     - pass, mutants 29/30 and 20/20 (CI21)
     - pass, mutants 30/30 and 20/20 (CI21)

At 8 lanes random start 2 fails on the block queue's assertion
``read_spacing`` at the first core edge (370 ps), while the bench's own
checks pass (the last line is ``BENCH PASS``). The cause is the same as
for start 9 at 16 lanes (section *Bench runs*). The assertion is disabled
by the synchronized core reset, which takes two core edges to follow the
reset input, and this start draws it inactive, so the assertion judges
register values that no reset has set yet. The miss stays in the target,
and the starts are not changed to hide it.

The fix belongs in the testbench, not the RTL. Every RTL assertion is in
the core domain, so the bench can turn them off at time 0
(``$assertoff``) and on again once the synchronized core reset
(``u_core_rst_sync.rst_n``) has been low (``$asserton``). Every cycle
after that is checked as now. A start from zeros has that reset low from
time 0, so it runs exactly as before. We tried this on a copy outside the
project. All 20 runs at 8 lanes passed, as did the five reset runs at 16
lanes from starts 1 to 4 and 9 and the subpel run from start 9, and the
subpel seeds from zeros still passed at both lane counts. An assertion
that is always false, added to the copy's block queue, still fired once
the reset had ended. The change is the testbench's, and until the
testbench takes it the miss stays open.

The scan shift and the four-state check of the routed netlist wait for
the derivative's committed flow to route. They passed on a trial layout
of the flow's work in progress (16 of 16 chains, with chains 4 and 9
refused in the damaged copy, and 0 unknown on the netlist with the short
core reset refused), which is not part of the project.

What was not done
-----------------

No SoC top with its own cells was routed to the abstract. The committed
flow does not route the derivative yet, so none of its routed checks has
run on a layout of the project. The DRC deck sees 50 of
the die's 247 windows a run. Runs DR8 to DR11 drew four more sets of 50 on
release 1.3's GDS and passed, and whether their draws overlap is not known.
