Cervera-ME interface
====================

Cervera-ME scores motion candidates for the encoder mode in which only the
list 0 motion vector difference is coded and list 1 is refined at the decoder
by bilateral matching. Mode decision sends original blocks and candidates on
the job port, the frame-store reader loads one reference window per list on
the fill port, and every candidate comes back as one 64-bit result beat. This
page defines everything that can be seen at the ports, exactly enough to build
a reference model and a testbench from it.

The page serves both products of the design: ``cervera_me`` with 16 pixel
lanes and ``cervera_me_l8`` with 8. They have the same ports, packets, result
format and rules. Where a cycle figure depends on the lane count, both values
are given, 16 lanes first.

All numbers are decimal unless written with a ``0x`` prefix. Bit fields are
written ``[msb:lsb]``. A two's-complement field is marked *signed*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz (740 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``job_valid``
     - in
     - 1
     - core
     - job beat offered
   * - ``job_last``
     - in
     - 1
     - core
     - last beat of a job packet
   * - ``job_data``
     - in
     - 256
     - core
     - job beat
   * - ``job_ready``
     - out
     - 1
     - core
     - job beat accepted when high with ``job_valid``
   * - ``res_valid``
     - out
     - 1
     - core
     - result beat offered
   * - ``res_data``
     - out
     - 64
     - core
     - result beat
   * - ``res_ready``
     - in
     - 1
     - core
     - result beat taken when high with ``res_valid``
   * - ``fill_clk``
     - in
     - 1
     -
     - window-fill clock, 800 MHz (1250 ps), asynchronous to ``core_clk``
   * - ``fill_rst_n``
     - in
     - 1
     - async
     - fill reset, active low
   * - ``fill_tvalid``
     - in
     - 1
     - fill
     - AXI4-Stream beat offered
   * - ``fill_tlast``
     - in
     - 1
     - fill
     - last beat of a load
   * - ``fill_tdest``
     - in
     - 1
     - fill
     - window of the load (0: list 0, 1: list 1)
   * - ``fill_tdata``
     - in
     - 128
     - fill
     - 16 samples
   * - ``fill_tready``
     - out
     - 1
     - fill
     - fill beat accepted when high with ``fill_tvalid``
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - core, fill
     - scan chain inputs (chains 0 to 14 on ``core_clk``, 15 on ``fill_clk``)
   * - ``scan_out``
     - out
     - 16
     - core, fill
     - scan chain outputs

A handshake (a *transfer*) takes place on a rising clock edge at which both
valid and ready are high. ``job_ready``, ``res_valid`` and ``fill_tready``
come from registers on their own clock, gated only by the synchronized
resets. Once ``res_valid`` is high, it stays high until the beat is taken,
unless a core reset acts, and ``res_data`` is held stable meanwhile.

Both clocks run without stopping in functional operation, each at any
frequency up to its rated one and at any ratio to the other.

Job packets
-----------

A job packet is one or more beats, the last with ``job_last`` high. The first
beat is the header, and ``job_data[3:0]`` gives the packet type.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 1
     - configuration
     - 2
   * - 2
     - block
     - 9
   * - 3
     - candidate
     - 1
   * - 0, 4 to 15
     - unknown, ignored
     - any

Bits that a header does not define are ignored. Beats after a packet's length
up to and including the beat with ``job_last`` are accepted and ignored. A
packet that ends early is described under each type.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Reset value
   * - 0
     - ``[31:16]``
     - ``lambda``, unsigned, 8 fraction bits
     - 0
   * - 0
     - ``[32]``
     - ``refine_en``: search list 1 (else it stays at its initial position)
     - 1
   * - 0
     - ``[33]``
     - ``subpel_en``: apply the error-surface sub-pel step
     - 1
   * - 1
     - ``[8i+7:8i]``
     - rate table entry ``R[i]``, unsigned, ``i`` = 0 to 31
     - 0

All fields change together when beat 1 is accepted. A configuration packet
that ends on its header changes nothing. The new values apply to every
candidate accepted after beat 1, and to none accepted before it, whatever
those are doing inside the block (no drain).

Block packet
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[4]``
     - ``swap_l0``: release the list 0 window's current load
   * - 0
     - ``[5]``
     - ``swap_l1``: release the list 1 window's current load
   * - 0
     - ``[10:8]``
     - ``slot``: block queue slot, 0 to 7
   * - 0
     - ``[23:16]``
     - ``tag``: returned in every result of the block
   * - k = 1 to 8
     - ``[8(16m+c)+7:8(16m+c)]``
     - original sample at row ``2(k-1)+m``, column ``c`` (``m`` = 0, 1; ``c`` = 0 to 15)

A block packet opens a block: the candidates that follow, up to the one marked
``last``, belong to it, and their index counts from 0. Mode decision sends a
block header only when no block is open, that is after the last candidate of
the previous block. The swap bits and the
slot take effect with the header. A block packet that ends before beat 8 still
opens the block, but the block is marked *short*, and each of its candidates
returns invalid with the ``short_block`` status bit.

Every block packet counts as a write of its slot, also one that ends on its
header. Mode decision may write a slot again only after it has received the
result of the last candidate of the block that used the slot before. If it
writes earlier, the costs of that earlier block's candidates are undefined
(their other fields stay correct). The other seven slots let the next blocks
be sent meanwhile.

Candidate packet
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[4]``
     - ``last``: the last candidate of its block
   * - ``[26:16]``
     - ``p0x``: list 0 column, unsigned, 4 fraction bits (1/16 sample)
   * - ``[41:32]``
     - ``p0y``: list 0 row, unsigned, 4 fraction bits
   * - ``[58:48]``
     - ``p1x``: list 1 initial column, unsigned, 4 fraction bits
   * - ``[73:64]``
     - ``p1y``: list 1 initial row, unsigned, 4 fraction bits
   * - ``[95:80]``
     - ``mvd_x``: list 0 MVD, horizontal, signed
   * - ``[111:96]``
     - ``mvd_y``: list 0 MVD, vertical, signed

Positions are the top-left corner of the 16x16 block in the window's own
sample grid. A candidate that arrives with no block open (none since the
core reset, or none since the last candidate of the previous block) returns
invalid with the ``no_block`` status bit, tag 0 and index 0. It is part of no
block and has ``last`` low in its result.

Acceptance rule
~~~~~~~~~~~~~~~

``job_ready`` is high only when a candidate accepted in that cycle would start
within 14 cycles, counting the block's own schedule, the four result places (a
candidate starts only while fewer than four started candidates have results
that have not been taken) and the state of both windows. It is low in the
cycle after a candidate beat is accepted, until that candidate has started. It
is also low while the block queue's write buffer could not take another beat,
as the next section gives exactly. Because the type of a beat is not known
before it is accepted, the rule holds for every beat. A block header with a
swap bit holds ``job_ready`` low until the released window has been loaded
again (see Windows).

Block store writes
~~~~~~~~~~~~~~~~~~

Here a cycle of ``core_clk`` is named by the rising edge that ends it. The
eight data beats of a block packet (beats 1 to 8) reach the block store
through a write buffer of four beats. A data beat accepted at edge t arrives
at the buffer in cycle t+1. The store is written once in every cycle in which
the cost pass does not read it, with the oldest buffered beat or, when the
buffer is empty, with the arriving one. Any other arriving beat is buffered.
The cost pass of a candidate that starts in cycle s reads the store in the
eight cycles s+53, s+55, ..., s+67 at 16 lanes, and in the sixteen cycles
s+93, s+95, ..., s+123 at 8 lanes. A candidate accepted at edge a starts in
cycle a+1 or one interval (64 cycles at 16 lanes, 120 at 8) after the start
of the candidate before it, whichever is later, unless a reset comes in
between.

Let n be the number of beats left in the buffer after cycle t, and let i be
high when a data beat is accepted at edge t. The buffer has room for a beat
accepted at edge t+1 when:

.. list-table::
   :header-rows: 1

   * - Cycle t
     - Room
   * - reads the store
     - n < 4, or n = 4 with i low
   * - does not read the store
     - n < 3, or n = 3 with i low

``job_ready`` is high in cycle t+1 only if the buffer has room. When it is
high in cycle t, it is high in cycle t+1 exactly when the buffer has room,
unless the beat accepted at edge t is a candidate beat or a block header with
a swap bit, or a reset acts. Once it has fallen for lack of room alone, it
rises in the cycle after the first one in which the buffer has room again.
For example, with three beats left after a cycle without a read, the port
stays open if no data beat was accepted at that cycle's edge, and closes if
one was.

Reference windows
-----------------

Each list has one window of 128 columns by 64 rows of 8-bit samples,
``S0[y][x]`` for list 0 and ``S1[y][x]`` for list 1.

Loads
~~~~~

A load is 512 beats in raster order, with ``fill_tlast`` on beat 511 (beats
count from 0). Beat ``k`` carries row ``k/8``, columns ``16(k mod 8)`` to
``16(k mod 8)+15``, with column ``16(k mod 8)+i`` in ``fill_tdata[8i+7:8i]``.
``fill_tdest`` is taken from beat 0 and ignored on later beats.

A load ends at the beat with ``fill_tlast`` or at beat 511, whichever comes
first. A load that ends otherwise than with ``fill_tlast`` on beat 511 is
*bad*: it still hands the window over, and every candidate that reads that
window returns invalid with the window's ``bad_l0`` or ``bad_l1`` status bit.
After beat 511 without ``fill_tlast``, beats are accepted and dropped up to
and including the next beat with ``fill_tlast``. Samples of a bad load that
were not written keep their earlier values.

Ownership and swaps
~~~~~~~~~~~~~~~~~~~

A window is either *loading* or *in use*. The fill port writes a window only
while the core does not use it, so the first beat of a load for a window that
is in use waits (``fill_tready`` low) until the window is released. The first
beat of every load is taken into a holding register, and ``fill_tready`` is
then low until its window is free. A window is not free from the end of its
load until the core releases it again, which includes the cycles in which
the load is handed over. A load offered right after the previous load of the
same window, before the header that releases the window, therefore waits at
its first beat. Loads of a
window are numbered from the last reset. Candidates that follow the k-th block
header that sets the window's swap bit read the window's load k+1, and those
before any such header read load 1. A swap bit releases the window once every
earlier candidate has finished reading it, and candidates after the header
wait until the next load has been handed over. A swap stops scoring for about
880 core cycles for each window that it releases (the 640 ns load and the
hand-over) at either lane count, because the last candidate before the swap
finishes its reads at the end of its interval.

Loads share one stream, so they must arrive in the order in which the
windows are released. After a reset both windows are released together, and
when one header sets both swap bits, either order is allowed. A load for a
window that will be released only by a later header holds up the stream at
its first beat until that header has been accepted and the window released.
If the header cannot be accepted, because the other window waits for a load
behind it, the block stops for good.

Resets
------

Each reset enters the block through a two-flop synchronizer on every clock
that it acts on. Assertion and release are both synchronized, so a reset
takes effect at the second rising edge of the clock after the input falls,
and ends at the second rising edge after it rises. Every register then resets
synchronously and at the same edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Fill side
   * - ``core_rst_n`` low
     - all core state cleared: configuration to reset values, no block open,
       candidates in flight and results waiting discarded, both windows
       released
     - its load state cleared; a load in progress is discarded, and the
       first beat accepted after the reset starts a new load
   * - ``fill_rst_n`` low
     - no new candidate starts; once the candidates in flight have finished
       reading, both windows are released; candidates waiting, the open
       block, results and configuration are kept
     - all fill state cleared; the first beat accepted after the reset starts
       a new load

After either reset both windows must be loaded again before any candidate is
scored. Either reset discards the load in progress, with any beat of it
accepted at the first two fill edges after the reset input falls, so the
frame-store reader sends a cut load again from its first beat once the reset
has ended. A core reset alone sets the state of both sides from any power-up
state, so ``core_rst_n`` is the one reset that power-up needs; ``fill_rst_n``
may be asserted with it or not.

A fill reset counts as a release of both windows, and candidates that have
not started read the reloaded windows. The core acts on a fill reset at the
third core edge after ``fill_rst_n`` falls. A swap header accepted at that
edge or earlier is satisfied by the reload, and ``job_ready`` stays low from
then until both windows have been loaded again. A candidate accepted in the
last cycles before the core sees a fill reset may have started already and
then reads the old windows. While the windows are being released, the first
beat of a reload waits in the holding register as described under Ownership
and swaps.

No port accepts or offers a transfer while the logic behind it is in reset:
``job_ready`` and ``res_valid`` are low while the core side is in reset, and
``fill_tready`` is low while the fill side is in reset, which includes the
time in which it sees ``core_rst_n``. A transfer can still complete at the
first two rising edges of the port's clock after the reset input falls, and is
then discarded with the rest of the domain's state. From the third edge on,
none completes until the reset has ended. After the reset ends,
``fill_tready`` rises within two fill cycles, and ``job_ready`` rises once
both windows have been loaded.

Each reset input must stay low for at least 16 cycles of ``core_clk`` and 8
cycles of ``fill_clk``, whichever is longer, with both clocks running. That
covers the synchronizers on both clocks and the ownership levels that cross
between them.

Processing
----------

Interpolation
~~~~~~~~~~~~~

For a position ``(px, py)`` in 1/16 sample, let ``ix = px >> 4``,
``fx = px & 15``, ``iy = py >> 4`` and ``fy = py & 15``. The bilinear
prediction of a window ``S`` is, for row ``r`` and column ``c`` of the block::

    H(y, x)   = (16 - fx) * S[y][x] + fx * S[y][x+1]
    P[r][c]   = ((16 - fy) * H(iy+r, ix+c) + fy * H(iy+r+1, ix+c) + 128) >> 8

The sums are exact (no intermediate rounding), and ``P`` is 8 bits. Sample
``x+1`` and row ``iy+r+1`` are read even when their weight is 0.

Window bounds
~~~~~~~~~~~~~

A candidate is *outside* unless ``p0x >> 4 <= 111``, ``p0y >> 4 <= 47``,
``3 <= p1x >> 4 <= 108`` and ``3 <= p1y >> 4 <= 44``. These are the samples
that list 0 at its coded position (17 by 17) and list 1 over the search, the
sub-pel step and its carry (23 by 23) can reach. An outside candidate returns
invalid with the ``outside`` status bit and is never chosen as best.

Bilateral search
~~~~~~~~~~~~~~~~

``P0`` is the list 0 prediction at ``(p0x, p0y)`` and ``P1(dx, dy)`` the list
1 prediction at ``(p1x + 16dx, p1y + 16dy)``, for integer offsets ``dx`` and
``dy`` from -2 to 2. The search cost of an offset counts the even rows only::

    E(dx, dy) = sum over r in {0, 2, ..., 14}, c in 0..15 of |P0[r][c] - P1(dx,dy)[r][c]|

The chosen offset is the one with the smallest key::

    key(dx, dy) = E(dx, dy) * 256 + (|dx| + |dy|) * 32 + (dy + 2) * 5 + (dx + 2)

so the lowest cost wins, then the offset nearest the centre, then the first in
raster order. With ``refine_en`` low the offset is (0, 0).

Early stop
~~~~~~~~~~

The decoder does not refine a candidate whose two lists already agree at the
initial position, and the block must predict it exactly. With ``refine_en``
high and ``E(0, 0)`` below 256, the search stops at its start and the
candidate is *stopped*: its offset is (0, 0), both sub-pel offsets are 0
whatever ``subpel_en`` says, and the cost pass scores list 1 at
``(p1x, p1y)``. The threshold is the sample count of the 16x16 block, while
``E`` counts the 128 samples of the even rows. With ``E(0, 0)`` at 256 or
above the search goes on as described above. For example, a candidate with
``E(0, 0)`` = 255 and ``E(1, 0)`` = 40 returns offset (0, 0), and the same
candidate with ``E(0, 0)`` = 256 returns (1, 0).

The stop is part of the function from release 1.2 on. It has no enable,
port, field or configuration bit, and the interval and latency below are
unchanged, because the search keeps its schedule. Release 1.1 lacks the stop
and refines every candidate with ``refine_en`` high. A stopped candidate's
``dx``, ``dy``, ``sx``, ``sy`` and cost can differ from release 1.1's, and so
can the best index on the last result of its block, also when only an earlier
candidate of the block was stopped. Invalid candidates return as before.

Sub-pel step
~~~~~~~~~~~~

With ``subpel_en`` high, ``refine_en`` high and the candidate not stopped,
each axis gets a sub-pel offset from the costs of the chosen offset and its two neighbours on that
axis, if both exist (``|dx| < 2`` for ``sx``, ``|dy| < 2`` for ``sy``);
otherwise that axis's offset is 0. For the horizontal axis, with
``Em = E(dx-1, dy)``, ``E0 = E(dx, dy)``, ``Ep = E(dx+1, dy)``::

    num = 8 * (Em - Ep)
    den = Em + Ep - 2 * E0
    sx  = 0                                   if den = 0
    sx  = sign(num) * floor(|num| / den)      otherwise

and ``sy`` likewise with ``E(dx, dy-1)`` and ``E(dx, dy+1)``. Because ``E0``
is the smallest cost, ``sx`` and ``sy`` lie between -8 and 8.

Cost
~~~~

The refined list 1 position is ``(p1x + 16dx + sx, p1y + 16dy + sy)``, and
``Q1`` is the list 1 prediction there. Over all 16 rows::

    B[r][c]  = (P0[r][c] + Q1[r][c] + 1) >> 1
    D        = sum over r, c in 0..15 of |O[r][c] - B[r][c]|
    idx(v)   = min(|v|, 31)
    rate     = R[idx(mvd_x)] + R[idx(mvd_y)]
    cost     = min(65535, D + ((lambda * rate + 128) >> 8))

where ``O`` is the block's original and ``R`` and ``lambda`` are the values
that held when the candidate was accepted.

Best per block
~~~~~~~~~~~~~~

The best candidate of a block is its valid candidate with the lowest cost,
and the lowest index among equals. Invalid candidates are never chosen. The
result of the candidate marked ``last`` carries the best index of the whole
block, itself included. When no candidate of the block is valid, the best
index is 0 and ``best_valid`` is low.

Results
-------

Every accepted candidate gives exactly one result beat, in the order of
acceptance. Results wait inside the block while ``res_ready`` is low and are
never dropped. A result is *valid* when no status bit is set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:56]``
     - ``tag`` of the candidate's block
   * - ``[55:52]``
     - ``index`` of the candidate within its block, modulo 16
   * - ``[51]``
     - ``last``: the candidate was marked last
   * - ``[50]``
     - ``valid``
   * - ``[45]``
     - status ``no_block``
   * - ``[46]``
     - status ``short_block``
   * - ``[47]``
     - status ``outside``
   * - ``[48]``
     - status ``bad_l0``
   * - ``[49]``
     - status ``bad_l1``
   * - ``[44:29]``
     - ``cost``, 65535 for an invalid candidate
   * - ``[28:26]``
     - ``dx``, signed
   * - ``[25:23]``
     - ``dy``, signed
   * - ``[22:18]``
     - ``sx``, signed, 1/16 sample
   * - ``[17:13]``
     - ``sy``, signed, 1/16 sample
   * - ``[12:9]``
     - ``best_index`` on the last candidate's result, else 0
   * - ``[8]``
     - ``best_valid``: some candidate of the block is valid (last only, else 0)
   * - ``[7:0]``
     - 0

An invalid candidate has ``dx``, ``dy``, ``sx`` and ``sy`` at 0. Its status
bits are all that apply to it: a candidate with no block open or in a short
block also has ``outside``, ``bad_l0`` and ``bad_l1`` set where they apply.

While ``res_valid`` is low, ``res_data`` holds its value, so between results
it shows the last result offered. During a core reset ``res_data`` is
undefined. From the end of the reset until the next result it holds the beat
of an invalid candidate with no block: tag 0, index 0, cost 65535,
``no_block`` set and every other field 0, apart from ``outside``, which is
undefined in that beat.

Throughput and latency
----------------------

With both windows loaded and ``res_ready`` high, the block takes one
candidate every 64 core cycles at 16 lanes and every 120 at 8 (limit 128),
whatever the number of candidates per block and with a configuration packet
between any two candidates. This steady-state interval is measured between
window swaps. The result of a candidate leaves (``res_valid`` high with it)
at most 96 core cycles after the candidate beat was accepted at 16 lanes,
and at most 160 at 8, while ``res_ready`` stays high. Backpressure on ``res_ready``
delays new candidates, never a candidate that has started.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - block queue slot
     - a block write and the reads of an earlier block in the same slot
     - mode decision must not do this (see Block packet); the block itself
       orders writes behind reads of other slots without loss
   * - window
     - a load and the reads of candidates in flight
     - the load waits at its first beat until the window is released
   * - window
     - two loads for the two windows
     - taken in stream order; the order rule under Windows avoids a
       deadlock
   * - configuration
     - a configuration packet and candidates in flight
     - candidates accepted before beat 1 keep the old values
   * - result port
     - results of candidates that finish while ``res_ready`` is low
     - kept in order; no new candidate starts while all four result places
       are taken
   * - any port
     - a transfer and its domain's reset
     - refused from the third rising edge after the reset input falls (see
       Resets)

Test mode
---------

With ``scan_en`` high, every register except the reset synchronizers forms
16 scan chains, and the shift clock is at most 200 MHz on both clocks. The
window banks and the block queue are neither written nor read, and the
synchronized resets are held inactive, so shifting never changes a memory or
resets a chain.
