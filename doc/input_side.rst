Input side
==========

The input side of ``harq_top`` takes LLR beats from the port, descrambles them, gives
every LLR its circular-buffer position and sends word updates to the four lanes. It
has four units: ``llr_in`` (port, packet control, clears and completion),
``descrambler``, ``cb_addr_gen`` with its run source ``cb_addr_gen_runs``, and
``router``. The interface specification gives the rules as seen at the ports. This
page describes how the units implement them.

The main idea is that the circular-buffer walk does not depend on the data. We
therefore run the address generator ahead of the beats, into a short queue of
sub-beats. The port takes a beat only when the positions of all its LLRs already wait
in that queue, so the beat needs only two more register stages before the lane, and a
beat that needs more than one sub-beat leaves in consecutive cycles.

Pipeline
--------

Edges are counted from the one that accepts the beat at the port (edge 0).

====== ============================================================== ===============
edge   registered                                                     unit
====== ============================================================== ===============
0      beat in the head register (or the spare register if the head   ``llr_in``
       is busy)
1      stage 1: descrambled LLRs, the sub-beat's word address, the    ``descrambler``,
       place of each LLR in its two words, overwrite flags             ``cb_addr_gen``
2      word updates at the heads of the strip queues, one per lane    ``router``
3      update in the lane's pin registers                             lane
====== ============================================================== ===============

The first beat of a packet binds its launch at edge 1 and so reaches each row one edge
later. The specification's pipeline table (Pipeline and latency) follows the first
beat on to the SRAM write. A second sub-beat of the same beat follows one edge behind
the first, and the lane merges it into the write of the same word where it can. The
sub-beat that stage 1 uses was made several cycles earlier by the walker, which in turn
works on runs made by the run source before that, so address generation sits ahead of
the beat rather than in its path.

Every stall decision upstream of the router is taken on registered signals. The
router is the only place where the lanes' ``upd_ready`` enters, and it only drives
the strip registers and the router's skid register.

``llr_in``
----------

Port and skid buffer
~~~~~~~~~~~~~~~~~~~~

``llr_ready`` comes from a flip-flop. A beat accepted while the head register is busy
goes to the spare register, and ``llr_ready`` drops for as long as the spare is full.
The LLR count of a beat (8, or ``llr_count`` on a last beat, with 0 and values above
8 read as 8) is resolved as the beat enters, so the port inputs go through at most
three gates and a multiplexer before a flip-flop.

``llr_ready`` is high in the next cycle when the spare will be empty and one of these
holds:

* the port is inside a packet (a first beat was accepted and its last beat was not),
  and the packet's next beat can leave at once, or
* fewer packets have entered at the port and not yet ended than there are launches in
  the core, counting the bound slot and a waiting ``launch_valid`` whose first beat is
  queued.

A beat can leave at once when, after the current edge, the sub-beat queue holds the
last sub-beat of that beat within its first four places, behind those of the beat at
the head. Sub-beats then go to stage 1 one a cycle, so the beat's last sub-beat reaches
stage 1 at most four edges after the beat is accepted. A waiting launch counts only
once the walk holds the last sub-beat of the first beat within three places, because
that beat binds the launch first. Beats that the packet drops (``OVER``) and beats
outside a packet are not held back. A full queue also opens the port once no beat at
the head can drain it, so that a beat cut into more sub-beats than four can never hold
the port shut. Such beats would come from buffers with fewer than eight non-null
positions, which ``LAUNCH`` refuses (every valid buffer has at least 37), and the
combine-latency check times the beats that meet the wrap of the smallest valid buffers
(see :doc:`own_checks`, Combine latency).

Without the hold a beat would wait at the head for its positions. The walk of a small
block makes about one position a cycle (see Stalls), and before the queue a lone first
beat of ``K`` = 40 reached its bank in three writes, the last 19 edges after its
acceptance.

The second rule keeps ``llr_ready`` low while no launched slot is waiting. At most
three packets can be counted, so a 2-bit counter is enough.

Packet states
~~~~~~~~~~~~~

========== ================================================================
state      meaning
========== ================================================================
``NONE``   no slot bound; a beat without ``llr_first`` at the head is
           dropped, a first beat waits for a launch
``BOUND``  the launch was taken by the first beat at the head; that beat is
           being processed
``ACTIVE`` the packet is in progress
``OVER``   ``E`` LLRs have been combined; beats are dropped up to the last
========== ================================================================

The launch is taken (``launch_ready`` high with ``launch_valid``) when the slot is
armed, no slot is bound, the sequence has moved on past the previous code block (see
``descrambler``), stage 1 and the router's skid hold nothing of the previous packet,
and the head holds a first beat. Taking it loads ``E``, the slot number, the
clear parameters, the descrambler seed (for ``FIRST``) and the router's shift.

The head beat combines ``limit = min(count, remaining)`` LLRs, where ``remaining``
starts at ``E``. ``limit`` is itself a register, recomputed every cycle from the beat
that will be at the head and from the next value of ``remaining``, because it feeds
the stage-1 trim and the take decision. A packet beat leaves the head with the
sub-beat whose end index reaches ``limit``. The packet ends, and its completion is
queued, in these cases.

=========================================== ========= ============================
case                                        error     LLRs combined
=========================================== ========= ============================
last beat, ``count`` equal to ``remaining`` no        ``E``
last beat, ``count`` below ``remaining``    yes       all that arrived
last beat, ``count`` above ``remaining``    yes       ``E``
``E`` reached before the last beat          yes       ``E``, then ``OVER``
first beat while ``ACTIVE`` or ``OVER``     yes       all that arrived before it
=========================================== ========= ============================

A first beat that cuts a packet stays at the head and starts the next packet. After
``rst_n`` the state is ``NONE``, so the rest of a cut packet is dropped until a beat
with ``llr_first`` arrives.

Arming and preparation
~~~~~~~~~~~~~~~~~~~~~~

While ``launch_valid`` is high, ``cb_addr_gen`` prepares the launch (see below). Once
the preparation is done and no slot is bound, ``walk_start`` loads the walk's
parameters and restarts the walker, and the slot is armed. The launch itself is only
taken by the packet's first beat. A launch that presetn removes before its packet
arrives was never taken, so it is discarded as the interface specification asks,
and the core stays idle. If ``launch_valid`` falls, the preparation and the arming
are dropped.

Clear
~~~~~

A new transmission with ``E`` < ``NCB`` clears the slot's ``ceil(NCB / 16)`` words
from ``BASE``. The clear is sent to all four lanes once the previous packet has
completed, so that each lane accepts it after every update of that packet, and the
first beat waits until all four lanes have accepted it. With ``t = ceil(NCB / 16) - 1``
and ``d = (L - BASE[1:0]) mod 4``, lane ``L`` gets

* ``clr_addr = BASE[13:2] + 1`` if ``L < BASE[1:0]``, else ``BASE[13:2]``,
* ``clr_len = floor(t / 4) + 1 - (t mod 4 < d)``.

For example ``NCB`` = 15,648 and ``BASE`` = 37 give ``t`` = 977. Lanes 0 to 3 get
addresses 10, 9, 9, 9 and lengths 244, 245, 245, 244, which cover words 37 to 1,014.

Each lane's address and length go out from registers of their own, because the wires
to the far lanes take most of a cycle. The range is set when the packet binds its
launch, and ``clr_valid`` rises one edge later at the earliest, when the registers
already hold the new range.

Completion and idle
~~~~~~~~~~~~~~~~~~~

A packet completes (``done_valid`` with its slot and error flag) once stage 1, the
skid and every strip register are empty, four cycles have passed without a strip
register or clear request in use, and every lane reports ``st_idle``. The four cycles
cover the lane's registered ``st_idle``, which can still show idle in the cycle after
the lane has taken an update. The next packet's first beat waits until the previous
packet has completed, because ``st_idle`` cannot tell the two packets apart. This
costs about ten cycles between code blocks.

``in_idle`` is registered and high when no slot is bound, no completion is pending or
waiting for ``done_ready``, no clear is outstanding and the completion condition above
holds.

``descrambler``
---------------

The state holds x1 and x2 of TS 36.211 clause 7.2 already advanced by Nc = 1600, 31
bits each, so that bit ``i`` of ``x1 ^ x2`` is the sequence bit of LLR ``i`` of the head
beat. The eight following bits of each register are formed in parallel from the
recursions, and the state moves on by 1 to 8 bits (``limit``) when the beat leaves the
head. A code block ``r`` of a codeword starts at ``c(E_0 + ... + E_(r-1))`` (TS 36.212
clause 5.1.5), so a packet must move the sequence by exactly its ``E``. A packet that
ends short or is cut leaves ``E`` minus the LLRs combined, and ``llr_in`` then moves the
state on over them, eight a cycle with the same logic, before it takes the next launch
with ``FIRST`` clear. A launch with ``FIRST`` set loads its own seed, so it ends that
wait and is taken at once. A long packet stops at ``E`` by itself, since its extra LLRs are not combined.

A slot with ``FIRST`` set loads the state when its launch is taken: x1 with the
constant x1(1600..1630) and x2 with ``M c_init``, where column ``j`` of the 31x31 GF(2)
matrix ``M`` is the x2 state after 1600 steps from seed bit ``j``. Both constants are
computed at elaboration by constant functions that run the recursions, so no table is
typed in. An LLR whose bit is 1 is negated, and -32 becomes +31. Both registers reset
to zero with ``rst_n``. That state stays zero under both recursions, so no LLR is
negated until a slot with ``FIRST`` set loads a seed.

``cb_addr_gen``
---------------

Preparation
~~~~~~~~~~~

The preparation takes nine cycles while the launch waits.

====== ============================================================================
step   work
====== ============================================================================
start  ``R = K[12:5] + 1 + (K[4:0] > 28)``, remainder ``NCB - 1``
0 to 3 restoring divide of ``NCB - 1`` by ``8R``; the quotient fits in 4 bits because
       ``NCB <= 3 Kpi = 96 R``
4, 5   ``X = 8R (quotient + 1) / 4 = 2R ceil(NCB / (8R))``
6      ``k0 = 2R + RV X``, and the start column ``s0`` from ``m = ceil(NCB / (8R)) RV + 1``:
       ``s0 = 2m`` if ``2m < 32``, else ``m + 16``
7      ``NCB - k0``
====== ============================================================================

``k0 = 2Rm`` is always the first position of an interleaver column: column ``2m`` of
the systematic part, or column ``m - 16`` of the interlaced parity part. For a valid
descriptor ``k0 < NCB``, so no reduction is needed. ``ND = (28 - K[4:0]) mod 32`` and the
null limit ``T = ND + F`` come straight from the launch fields.

Columns and runs
~~~~~~~~~~~~~~~~

The walk is a sequence of 64 column segments: columns 0 to 31 of the systematic part
(``R`` positions each), then columns 0 to 31 of the interlaced part (``2R`` positions,
row by row the pair parity 1, parity 2), cut at ``NCB``. With ``P`` the bit reversal of
the column number, the nulls of a segment are

* in stream 0 and 1, rows ``r`` with ``32 r + P < T``, which are rows 0 to ``q - 1`` with
  ``q`` at most 3,
* in stream 2, row 0 when ``P < ND - 1``, and the last position of the buffer
  (column 31, row ``R - 1``), when ``NCB = 3 Kpi``.

So each segment holds one to three runs of consecutive non-null positions. The run
source spends one cycle entering a segment (computing ``q``, the stream-2 flag and the
usable length) and one cycle per run. Its run table, in offsets from the segment
start (``G`` the usable length), is

=========== ============ =========================================
part        ``q``, s2    runs
=========== ============ =========================================
systematic  any          [q, G)
interlaced  0, no        [0, G)
interlaced  1, no        [1, G)
interlaced  1, yes       [2, G)
interlaced  2, no        [1, 2), [3, G)
interlaced  2, yes       [3, G)
interlaced  3, no        [1, 2), [3, 4), [5, G)
interlaced  3, yes       [3, 4), [5, G)
=========== ============ =========================================

each run clipped to ``G``. Every run carries its gap, the number of positions between
the end of the run before it and its start, saturated at 8, with 8 also meaning that
the walk wrapped in between. It also carries the first-pass flag, which starts set at
``s0`` and clears when the walk enters ``s0`` again. Because ``k0`` is a segment start,
the first pass ends exactly at a run boundary.

Walker
~~~~~~

The walker holds the current run A and the next run B, and ``need``, the number of
LLRs of the current beat still without a position (8 at a beat start). In each cycle
in which the queue has room it forms one sub-beat:

* A gives ``min(need, length of A)`` consecutive positions;
* if A runs out and B's gap is below 8, B continues the sub-beat with up to the rest.

When A runs out short of the beat and the run source has not yet given B, the walker
waits a cycle for it, so that both runs can share the sub-beat. B continues a sub-beat
across the end of the first pass too. The sub-beat then keeps its overwrite end, the
index of its first LLR of a later pass, since the first-pass LLRs always come first.

A sub-beat therefore covers two ranges of positions and LLR indices ``first`` to
``end - 1`` of a beat. B starts at offset ``A[3:0] + len(A) + gap`` inside the two
words from A's word, and ``relB + takeB = A[3:0] + need + gap <= 15 + 8 + 7 = 30``,
so a sub-beat never leaves two consecutive words and never crosses the wrap. Two
consecutive words belong to two different lanes, so one sub-beat needs at most one
update per lane. Where A runs out and B cannot follow (the wrap at ``NCB``, or runs
shorter than the beat when ``R`` is small or ``F`` is large), the beat takes further
sub-beats.

Joining and the queue
~~~~~~~~~~~~~~~~~~~~~

Each sub-beat is turned into the place of each of its LLRs, 0 to 31 counted from the
start of its first word. A join register collects the sub-beats of one beat while they
stay inside the same two words. A sub-beat one word further on joins too if all its LLRs lie in that word, with 16 added
to their places. The joined sub-beat goes into the queue when its beat is complete, or
when the next sub-beat cannot join it. The walk of a small block gives runs of one to three
positions with gaps of one, so the two-run limit of the walker would cut a beat into
two to four sub-beats, and joining makes most of them one. For example ``K`` = 40,
``F`` = 0, ``NCB`` = 192, RV 0 gives the first beat positions 5, 6, 7, 9, 10, 11, 13
and 14 from three walker sub-beats, all in one word, so one sub-beat goes to the lane.

The queue holds three joined sub-beats, each with its word, its end index, its
overwrite end and the place of each of the eight LLRs. The index of its first LLR is
where the sub-beat before it ended, which a register beside the head keeps. Entry 0 is
the head, which stage 1 and ``llr_in`` read directly, and the entries move down when the
head is taken. ``llr_in`` gets from the queue which of its four places, after the current
edge, hold the last sub-beat of a beat (end index 8), and whether the queue will be
full. The join register counts as the fourth place, because a finished sub-beat in it
enters the queue behind the three entries. A buffer with fewer than eight non-null positions works too:
every run is used up within a beat, and each soft value that a beat hits twice goes out
in a later sub-beat after the wrap.

Stage 1
~~~~~~~

Stage 1 takes the head of the queue with the beat and keeps the LLRs below ``limit``,
which only changes anything on the last beat of a packet. It adds ``BASE`` to the
word, decodes the places of the kept LLRs into a slot mask over the two words, counts
the kept LLRs in the first word (``c0``) and sets ``second = first + c0``, the index of
the first LLR of the second word. On a new transmission it flags each word that holds a
first-pass LLR. A word that holds LLRs of both passes is the word of ``k0``, whose
positions below ``k0`` end the first pass and the others start the second, so stage 1
marks that word as split at ``k0``'s slot (the walk keeps ``k0 & 15`` from its start).
The beat that ends the first pass therefore reaches each word as one update, which the
window reads once. The workload's beat 1,945 (:doc:`specification`, Data flow) is such a beat.

``router``
----------

The router takes stage 1, or its own skid copy when that is full. The first word
``W = BASE + (j >> 4)`` goes to lane ``W[1:0]`` and the second word to lane
``W[1:0] + 1``, each with its lane-local address ``W[13:2]``, its half of the slot mask,
the word's overwrite flag, the LLRs shifted down by ``first`` or ``second`` and the
slot's shift. The lane's overwrite mask is all ones where the flag is set and zero
elsewhere, and for a split word the slots below the split (the lane ignores the bits
outside the slot mask). Each strip queue keeps the split in one register beside its two
entries, which keep only whether they are split. That is enough, because a code block
has one split word, and the lane's first update of that word, at ``k0``, goes into the
same queue after the split word of any earlier code block and before its own, so a
queue never holds two split updates. Each lane has a strip queue of two entries, whose head drives the lane's
``upd_*`` port. An update goes into the queue when its second entry is empty, which is
known from registers, so the lane's ``upd_ready`` only pops the queue. That signal
comes back across the strip from lanes up to 6.5 mm away, and taking it into the stall
decision cost 3 ns at the first placement of the top. An update that enters an empty
queue is at the lane port at the next edge, as with a single register. A sub-beat that
cannot place both of its updates moves to the skid with a flag for each update that
went out, and holds stage 1 until both have gone. Because later sub-beats wait, the updates to each lane keep the
packet's order.

Stalls
------

.. list-table::
   :header-rows: 1

   * - cause
     - cost
     - in the workload
   * - preparation of a launch that arrives while the core is idle
     - up to 9 cycles after ``launch_valid``, then the walk to the end of the first
       beat (see below)
     - once, at the first code block
   * - next code block
     - drain of the previous packet
     - about 10 cycles per code block
   * - next code block with ``FIRST`` clear after a packet that ended short or was cut
     - ``ceil(n / 8)`` cycles for the ``n`` LLRs that did not come, while the sequence
       moves on (none when the next launch has ``FIRST`` set)
     - none
   * - beat that needs two or more sub-beats
     - one cycle per extra sub-beat
     - 2 (RV 0) and 6 (RV 2) per subframe
   * - walk slower than a beat a cycle (small ``R``)
     - the walk's own rate, in the table below
     - none
   * - clear before a new transmission with ``E`` < ``NCB``
     - the previous packet's drain and the clear's acceptance
     - none
   * - lane not ready
     - until the lane takes the update
     - none with ``upd_ready`` high

The run source takes a cycle to enter each interleaver column and a cycle for each run,
empty columns included, so small buffers are walked far more slowly than eight
positions a cycle, and the port then takes a beat only as fast as its positions come.
With ``llr_valid`` held high (RV 0, 40 beats, own check ``scripts/combine_latency.sh
--cases tests/cases/combine_latency_rate.txt --rate`` on the RTL of commit 52c0343, see
:doc:`own_checks`):

=============================== ==================
``K``, ``F``, ``NCB``           cycles a beat
=============================== ==================
40, 7, 64                       13.9
40, 0, 64                       11.7
40, 7, 133                      10.2
64, 7, 96                       8.4
40, 0, 192                      7.9
64, 7, 288                      5.1
104, 0, 128                     4.7
512, 0, 544                     1.0
=============================== ==================

The first beat of a packet waits for the same walk. From the ``LAUNCH`` write to
``llr_ready`` took 18 ``clk`` cycles for large blocks and 27 for ``K`` = 40 with ``F`` = 0 (a bench
of our own on the RTL of commit ec27d38, not kept in the repository).

Sizes
-----

Synthesized with Yosys and ABC for the typical IHP SG13G2 library, per unit (``synth
-flatten``, ``dfflibmap`` and ``abc`` on each unit alone):

=============== ========= ====== ===================
unit            cells     flops  estimate
=============== ========= ====== ===================
``llr_in``      1,058     286    300
``descrambler`` 1,222     110    700
``cb_addr_gen`` 3,926     521    2,000
``router``      3,887     749    1,500
total           10,093    1,666  4,500
=============== ========= ====== ===================

``cb_addr_gen`` includes its run source (about 670 cells). The registers are most of
the excess over the estimates: two 54-bit entries of skid buffer at the port, the
sub-beat queue of three 56-bit entries and its join register, the router's skid and
its four strip queues of two entries, each with its hold multiplexer. The x2 jump
matrix takes most of the descrambler's 268 XOR and XNOR cells. Before the queue
(commit 14c6e74, same synthesis) the four units came to 9,340 cells, of which
``cb_addr_gen`` 2,587 and the router 4,555.

An earlier version of the input side, before the strip queues and the sub-beat queue,
was also synthesized flat and buffered by OpenROAD ``repair_design`` without placement, at the slow corner with the 1.09 late derate and 0.3 ns of
uncertainty. The worst register-to-register path has 2.1 ns of slack (16 levels,
from the router's skid through the take decision into ``limit``). With 4.0 ns of input
delay on the LLR port the slack is 3.0 ns, and with ``upd_ready`` arriving at 5.0 ns it
is 1.1 ns. These figures leave out placed wires and the scan flops' penalty.

Results
-------

The units were first checked in simulation against a direct model of the interface
specification: positions from a position-by-position walk with null tests, Gold
sequence bits from the recursions, and the update stream compared word by word in the
packet's order, with the overwrite flags, the shift, the clears and the completions
(random valid descriptors with ``F > 0`` and ``NCB < 3 Kpi``, random ``llr_valid`` and
``upd_ready``, short, long and cut packets, stray beats, buffers with 5 to 64 non-null
positions). That model is not part of the repository. The input side as it is now is
checked in the whole block by the testbenches and the own checks:

================================================ =====================================
run                                              result
================================================ =====================================
``harq_tb +test=workload``, new transmission     10,813 and 10,816 cycles
(RV 0) then retransmission (RV 2)
``harq_tb``, ``harq_extra_tb`` listed runs       pass, ``packet_errors`` and
                                                 ``descramble_after_short`` included
combine latency (``make combine-latency``,      at most 11 cycles over the 660 and 40
RTL of commit 833435a)                           packets of the default and filler
                                                 sets, 12 over the 210 packets that
                                                 start a second pass
================================================ =====================================
