Verification
============

Cervera-ME is verified by its top-level testbench (``tb/cervera_me_tb.sv``),
which drives the ports and checks every result against the reference model
(``tb/cme_model.sv``), by the mutants that the sign-off command draws, and
by proofs for six of the mutants that survive, three at each lane count.
Bench runs are named by their plusargs (``+test=NAME``).

Bench runs
----------

The bench has twelve runs. The early stop's directed cases are among them,
as the second part of the run
``+test=config +seed=4 +then=early_stop +then_seed=13``. The three hand faults of the early stop (threshold 512, no
force to the centre, no sub-pel gate) are faults of the configuration,
since the default mutant draw holds none of the stop's logic.

Every run but one starts with both resets. ``+test=reset_power_up
+seed=14`` powers up with ``core_rst_n`` alone, low from time 0 for the
bench's minimum length (11.90 ns) while ``fill_rst_n`` stays high. It
offers a configuration and a block from the end of the reset, expects a job
beat to be taken within 1000 core cycles of the end of both loads, and
checks five results. To keep to the twelve runs that the sign-off command
allows, one run (``+test=reset_handover +seed=11``) takes the hand-over
resets of both kinds, core first.

The bench's frame-store reader sees both reset inputs. At either reset it
abandons the load in progress. After a core reset alone it sends that load
again from its first beat, and after a fill reset it reloads both windows
from its plans afresh, which the block cannot tell apart. The model clears
its fill-side load state at the edge where either reset acts there. A beat
taken at the first two fill edges after the reset input falls therefore
belongs to the discarded load (interface page, section *Resets*).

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

The RTL's assertions are disabled by the synchronized core reset. From a
random start that reset can be drawn inactive before the reset input
reaches it, and in the simulator a subpel run from random start 9 failed
one of them (``free_entry``) at the first core edge, before the reset had
acted. ``make bench-subpel-seeds`` starts from zeros, as the sign-off
command's bench does. Since release 1.6 the testbench judges the RTL's
assertions only from the third core edge, when that reset is low from any
start (section *Eight-lane own benches*).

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

Three eight-lane survivors are proved at 8 lanes in the same way (runs PF6
to PF8), with harnesses that take the lane count as a parameter. Each
damaged input is a nearby fault that the ports show, and is refused.

* ``make proof-rate-reset`` (L8 2/108). Lambda and the rate table reset at
  the same edge and load together, so the mutant's entry 3 differs from
  the design's only while lambda is 0, and the sequencer never takes a rate
  term from a pipeline stage in which the two can differ. The proof needs
  no reset rule. A second entry that the configuration never loads gives a
  counterexample.
* ``make proof-bad-wait`` (L8 2/14). The mutant's bad bit equals the
  design's while the window is owned, the entries of the candidates in
  flight hold the same bit, and the result stage scores every candidate
  with it. The lemmas count the candidates in flight from the engine's
  stages that carry a candidate's last cost step, so a done comes only
  while a started candidate heads the queue. A bit that also inverts
  itself between the load and the ready gives a counterexample.
* ``make proof-tie-break`` (L8 3/10), on the minimum select alone. The
  mutated key moves its tie-break from 72 to 71 and from 82 to 81, both
  between the same neighbours, so both pick the same winner in every row.
  A key that falls by 2 ties with column 1 and gives a counterexample.

For the first two the step from the claim to the ports is read from the
RTL. The rate term's only reader is the sequencer's entry, written only
when the claim is checked, and the status register reaches ``res_data``
only in the cycle after a done, or in a core reset, whose last cycles load
the same 0 bits in both. The whole-design harnesses map the RTL's memories
to registers, because the solver stalled on the rate table as an array.

Eight-lane mutant draws
-----------------------

``cervera_me_l8`` runs the same twelve runs with ``CME_LANES`` set to 8.
The sign-off command draws its mutants from the eight-lane top, so the
derivative has draws of its own, and we name its mutants with the prefix
L8 (L8 4/100 is seed 4 mutant 100 of the eight-lane draws). Runs LM1 to LM4
took the four draws on the testbench of commit 8cb64ae, and LM5 and LM7 to
LM9 repeated them on the testbench that answers their survivors (record
*Eight-lane mutant draws and their survivors (LM1 to LM9)*). LM6 is the
16-lane default draw on that testbench, 29/30 and 20/20 with 1/18 as its
one survivor.

.. list-table::
   :header-rows: 1

   * - Draw
     - All / control (LM1 to LM4)
     - After the answers
     - Survivors
   * - default (seed 1)
     - 30/30, 20/20
     - 30/30, 20/20 (LM9)
     - none
   * - seed 2
     - 28/30, 17/20
     - 28/30, 17/20 (LM7)
     - 14, 17, 90, 93, 108
   * - seed 3
     - 28/30, 18/20
     - 28/30, 18/20 (LM8)
     - 8, 10, 96, 103
   * - seed 4
     - 29/30, 16/20
     - 29/30, 17/20 (LM5)
     - 8, 92, 98, 99, 100

One survivor changes the ports. L8 4/100 starts a candidate without
waiting for both windows to be ready, so a candidate that waits for the
engine's interval when the core sees a fill reset scores on the old windows
instead of the reloaded ones (interface page, section *Resets*). The bench
used to accept either window for any candidate not yet seen to start. It
now computes the start from the acceptances, and where that start lies at
least three cycles after the edge at which the core sees the fill reset,
it accepts only the reloaded windows. The reset_fill run adds four fill
resets just after the second candidate of a block has been accepted, and
fails unless all four find that candidate waiting. The 16-lane run met six
such resets and the eight-lane run five.

Three survivors are proved to change no port (section *Proofs*), and the
others are clock gates, for which the table gives an argument, not a proof.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Survivors (L8 draw/number)
     - Change
     - Answer
   * - 4/100
     - start without ``win_ready == 2'b11``
     - caught by ``+test=reset_fill +seed=9``
   * - 2/108
     - entry 3 of the rate table keeps no reset
     - proved, ``make proof-rate-reset``
   * - 2/14
     - ``bad_q[1]`` inverts itself while list 1's window waits for its load
     - proved, ``make proof-bad-wait``
   * - 3/10
     - bit 0 of ``(dy + 2) * 5`` stuck at 0 in the key of column 3
     - proved, ``make proof-tie-break``
   * - 2/17
     - the row buffer's clock gate open in every cycle outside reset, and
       in reset only for a capture
     - Argued. Between captures the buffer takes the held pair of the
       horizontal stage again, so rows 1 and 2 keep their values and row 0
       takes row 2 early. Only odd cost steps read row 0, and the capture a
       cycle before each of those reads gives row 0 the same row 2 in both.
       Every cost pass starts with two captures, so what the buffer took in
       the reset or from the next candidate's search is overwritten before
       any read.
   * - 2/90
     - write-buffer entry 1's clock gate shut in reset
     - Argued. The entries have no reset, and each is written by its push
       before it is read.
   * - 2/93
     - write-buffer entry 2's clock gate open whenever the write pointer is
       2, push or not
     - Argued. The place at the write pointer is free unless the buffer
       holds four beats. It holds four only in a cycle after a store read,
       and the next cycle never reads the store, so that place is written
       to the store at the same edge at which the mutant loads it again.
   * - 3/8
     - the clock gate of list 1's search vertical lanes always open
     - Argued. The SAD trees take these lanes only in the cycle after a
       valid search step, when they hold that step's samples in both.
   * - 3/96
     - the engine's descriptor gate shut in reset
     - Argued. The descriptor has no reset and is loaded by every start
       before the steps of that candidate read it.
   * - 3/103, 4/8, 4/92, 4/98, 4/99
     - a window bank's read or write clock gate always open, open outside
       reset and shut in it, or shut in reset
     - Argued, as for 2/16 and 3/92 at 16 lanes. The bank's read and write
       enables still select every access, whatever edges the gate passes.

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

Eight-lane own benches
----------------------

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
   * - ``xcheck``, both power-ups
     - pass, 0 unknown, 3 valid results (PU4)
     - pass, 0 unknown, 3 valid results (PU4)
   * - ``xcheck-bad``, both power-ups
     - refused, 8874 and 11503 unknown (PU4)
     - refused, 8874 and 11503 unknown (PU4)
   * - ``bench-subpel-seeds``
     - 30 of 30, 27 classes and 40 roundings each
     - 30 of 30, 27 classes and 48 roundings each
   * - ``bench-subpel-seeds-bad``
     - refused
     - refused
   * - ``bench-random-start``
     - 24 of 24 (PU2)
     - 24 of 24 (PU2)
   * - ``bench-random-start-bad``
     - refused, 5 of 5 fail (PU2)
     - refused, 5 of 5 fail (PU2)
   * - ``equiv-final``, ``equiv``
     - routed netlist equivalent (CI23)
     - routed netlist equivalent (CI23)
   * - sign-off function groups
     - pass, mutants 28/30 and 20/20 (PU9)
     - pass, mutants 30/30 and 20/20 (PU10)

At first, random start 2 at 8 lanes failed on the block queue's assertion
``read_spacing`` at the first core edge (370 ps), while the bench's own
checks passed. The cause was the one of start 9 at 16 lanes (section *Bench
runs*). The RTL's assertions are disabled by the synchronized core reset,
which takes two core edges to follow the reset input, and a random start
can draw it inactive, so the assertion judged register values that no
reset had set yet. The testbench now turns the RTL's assertions off at time
0 and on again from the third core edge, when that reset is low from any
start (all of them are in the core domain). A start from zeros has the
reset low from time 0, so it runs exactly as before. With that change all
20 runs passed at 8 lanes and at 16, the five reset runs from start 9
passed at both lane counts, and an assertion made always false in the
block queue failed all five runs from start 1 (runs RS1 to RS3, record
*Release 1.6, the 16-lane block kept*).

On the derivative's routed layouts L14 and L17 the scan shift passed all
16 chains (5,883 flops) and the four-state reset check of the netlist found
no unknown output, and each refused its damaged input (runs OC1 and OC2,
record *Eight-lane own checks and hand-off (OC1, OC2)*).

Power-up with the core reset alone
----------------------------------

The sign-off command's bench starts the design from zeros. The fill side's
reset synchronizer then holds the fill reset for two fill edges by itself,
so the power-up run passes there whether or not the core reset clears the
fill port's load state. A fault of that kind shows only from a start with
both flops of that synchronizer at 1 and a load in progress (``loading_q``
or ``dropping_q`` at 1), about 3 starts in 16. ``make bench-random-start``
runs the power-up run from starts 1 to 8, which hold such draws at both lane
counts, and the other reset runs from starts 1 to 4.

``make xcheck`` runs the four-state check after both power-ups, the core
reset alone being the second, and each is followed by both loads and a
block of three candidates. On the RTL the check cannot show such a fault,
because an ``if`` takes an unknown condition as false and the unknown
``dropping_q`` then acts as a clean start. On a netlist the cells carry the
unknown to ``fill_tready`` and ``job_ready``, as the synthesized netlists
of the RTL without the mend showed (run PU5). On the routed netlists of the
mended RTL both power-ups passed and the short core reset was refused in
both (PU6, record *Power-up with the core reset alone (PU1 to PU10)*).

Control mutant 90 of the 16-lane default draw, window 0 bank 3's write
enable stuck at 1, writes that bank in a fill reset. Only ``reset_fill
+seed=9`` catches it, in its edge-row rounds, and only through that run's
draws. A reader that moved the run's random sequence let it survive (PU8),
and no test aims at it.

What was not done
-----------------

No SoC top with its own cells was routed to the abstract. The eight-lane
survivors in the clock gates are argued, not proved. The DRC deck sees 50 of
the die's 247 windows a run. Runs DR8 to DR11 drew four more sets of 50 on
release 1.3's GDS and passed, and whether their draws overlap is not known.
No target runs the four-state check on a synthesized netlist. The sign-off
command's gate-level runs passed on both designs' netlists of release 1.6
(24 of 24 in SO15 and in LF3, record *Release 1.6 (SO15, LF2, LF3)*).
