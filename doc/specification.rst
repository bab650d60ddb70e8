Specification
=============

Wentletrap-HARQ is the LTE downlink turbo de-rate-matching and HARQ soft-combining
unit of the modem. It takes demapped 6-bit LLRs, eight a cycle, undoes the rate
matching of 3GPP TS 36.212 clause 5.1.4.1 and combines each LLR, as a 4-bit soft
value, into a HARQ buffer of 262,144 soft values held in 16 single-port SRAM banks.
The turbo decoder later reads a code block back in natural order, eight (systematic,
parity 1, parity 2) triples a cycle. The block runs at 100 MHz in IHP SG13G2 and comes
to about 74,000 cells and 16 SRAM macros.

The block is a top level, ``harq_top``, and four copies of one hardened partition,
``harq_lane``, placed in a row. Each lane owns four of the 16 banks. The ports, the
registers and the processing rules as seen from outside are given in the interface
specification (:doc:`interface`), which this page does not repeat.

Data flow
---------

A packet on the LLR stream carries the ``E`` LLRs of one code block, bound to a
descriptor slot that software has launched over APB. The top level takes the beat
into ``llr_in``, and the ``descrambler`` negates each LLR whose Gold sequence bit is
1 (3GPP TS 36.211 clause 7.2). The circular-buffer address generator,
``cb_addr_gen``, gives each LLR its position ``j`` in the circular buffer. It starts
at ``k0``, skips the null positions of the three streams and wraps at ``NCB``. It
runs ahead of the data and queues each beat's positions before the port takes the
beat, a beat a cycle for large blocks and more slowly for small buffers (see
Throughput). It also flags the LLRs of the first pass, which on a new transmission
overwrite instead of adding. The ``router`` groups the beat by word and
hands each word update to the lane that owns the word, one update per lane a cycle.

In the lane, ``lane_in`` queues the update and rescales its LLRs to soft values. The
``pending_window`` looks the word up among the words in flight. A word that is not
in flight and has a slot to add is read from its bank. The window then merges the
update into the read data, slot by slot (overwrite or saturating add), and
``bank_pipe`` writes the word back with a bit mask, so that only the update's slots
change. Updates to one
word take effect in arrival order, which is the packet's order.

The ``readout`` unit serves the decoder. It reads the words of a code block through
each lane's ``rd_`` port, keeps one systematic and one parity word per interleaver
column, and sends eight natural-order triples a beat.

As an example, take the workload code block (``K`` = 5,184, ``F`` = 0, ``NCB`` =
15,648, RV 0, new transmission, ``BASE`` = 0). The first pass holds 15,564 LLRs,
because the buffer's 84 null positions are the dummy positions of the three streams.
Beat 1,945 carries LLRs 15,560 to 15,567. The first four go to positions 322 to 325,
the last of the first pass, and the other four to positions 327 to 330 of the second
pass (position 326 is ``k0`` and a dummy). All eight lie in word 20, so the router
sends one update to lane 0 (lane-local address 5) with slot mask ``0x07BC`` and
overwrite mask ``0x003F``. The lane reads word 20, because slots 7 to 10 add onto the
values written by beat 0, overwrites slots 2 to 5 and writes the word back.

Storage and address mapping
---------------------------

The buffer of a code block is stored in circular-buffer order. Position ``j`` lives in
soft value ``j & 15`` of word ``BASE + (j >> 4)``, so consecutive LLRs fill
consecutive soft values of one word. A word then collects the updates of about two
beats, and the window merges them without another read. Consecutive words go to
different lanes.

============== =====================================================
word address   meaning
============== =====================================================
``A[1:0]``     lane
``A[3:2]``     bank within the lane
``A[13:4]``    SRAM row (1,024 rows)
============== =====================================================

The word address space is 16,384 words of 64 bits. Software places each buffer
through ``BASE``. The intended use gives each of the eight HARQ processes 2,048
words (``A[13:11]`` selects the process), which is 32,768 soft values against the
31,296 that 250,368 soft channel bits give each process. The largest buffer
(``NCB`` = 18,528) takes 1,158 words. The block does not check buffers for overlap.

A soft value is 4-bit two's complement in the range -7 to +7. The SRAM macro
(``RM_IHPSG13_1P_1024x64_c2_bm_bist``) has a bit mask, which is driven with four bits
per written soft value. The SRAM contents are not initialized at power-up and survive
both resets.

Units
-----

The cell counts are synthesized logic cells. The estimate is the plan's, made before
the RTL. The synthesized count is from the flow's own synthesis (hierarchy kept,
area-driven ABC), counted in its netlist without the buffers that ABC inserts, as the
floorplan check counts them, with each unit's clock gates in the unit. The lane is that
with the combine step in the window (``make lane-synth``, variant ``base``; section RTL
freeze), the top that of commit b039f4a
(``make top-synth``, third top pass), whose read-out RTL is that of commit 56b8ae6.

================== ========= ============================================================ ============ ===========
unit               level     function                                                     cells (est.) synthesized
================== ========= ============================================================ ============ ===========
``apb_regs``       top       APB4 slave on ``pclk``, eight descriptor slots, status              1,500       3,603
``cdc``            top       reset synchronizers, launch, completion and status                    600         480
                             crossings, descriptor copies into ``clk`` registers
``llr_in``         top       input register, packet and beat counting, discard after               300       1,222
                             reset
``descrambler``    top       Gold sequence, eight bits a cycle or ``llr_count`` on a               700       1,486
                             partial last beat, 1600-step advance of ``x2`` by a fixed
                             matrix
``cb_addr_gen``    top       ``R``, ``ND``, ``Kpi`` and ``k0`` from the descriptor               2,000       3,105
                             (sequential divide at load), walk one column a cycle and
                             one run a cycle, wrap at ``NCB``, first-pass flag, queue of
                             three joined sub-beats
``router``         top       groups a beat by word, one update per lane a cycle, stalls          1,500       5,123
                             on a lane conflict or a full lane queue, strip queues
``readout``        top       natural-order walk, column cache (64 entries of one word,           8,000      25,215
                             4,096 bits), 32-word staging shared per issue port, word
                             fetch with four issue ports, eight triples a beat
misc               top       clock gates, scan                                                     800           1
``lane_in``        lane      update queue (4 entries), rescale                                   1,500       2,812
``pending_window`` lane      ``WINDOW_DEPTH`` entries: word address, merged data, slot           3,500       7,745
                             and overwrite masks, state, merge register, compute
                             operands, saturating add per soft value
``bank_pipe`` x4   lane      SRAM wrapper, read-data register at the macro pins,                 7,600       1,340
                             write registers
``lane_ctrl``      lane      bank arbitration (combine, clear, read-out), clear engine,          1,900       1,297
                             read-out port
================== ========= ============================================================ ============ ===========

The lane comes to 13,200 cells (6 of them outside the units) against the 14,500
estimated, 13,086 before the bank select copies and the queue's gate enables (commit
c6152de: ``lane_in`` +70, the window +44, counted without ABC's buffers in the
synthesis report of run 20), and 15,274 before the combine step moved into the window
(commit c23c230). The window is larger than its estimate and the four bank pipelines smaller,
since the add is now done once in the window instead of in each bank.
``WINDOW_DEPTH`` is the parameter that moves the lane's size most. It is planned at 8,
and 4 to 12 are accepted. It was set after the first synthesis to come nearest 15,000
cells a lane, and 8 does. The misc row holds one tie cell at synthesis, because the
top's 282 clock gates are counted in their units and the flops become scan flops only at
the floorplan.

The top comes to 40,235 cells against the 15,400 first estimated, and the read-out
alone to 25,215 against 8,000. The read-out is mostly registers and selects: 6,144 of
its 7,502 flip-flops hold the 64 entries' current words and the 32 staging words
(``readout_cache``), and most of its logic picks each beat's values out of the entries'
words with one-hot selects (about 7,100 cells in ``readout``) or moves a word from one
of a port's eight staging slots into its entry. The planned size of the top is therefore
about 40,200 cells, and four lanes and the top come to about 101,300 synthesized cells.
The function is not cut to meet the first estimate, and nothing is added to reach it.
The sign-off limits carry 30,000 planned cells for the lane and 28,000 for the top, and
the size check allows 1.5 times that. Sign-off counts the top at 41,539 cells, buffers
and ties aside, against at most 42,000 (size check on the RTL of commit ec27d38), which
leaves about 460 cells. The sub-beat queue of the input side took 1,324 of them (40,215
on the RTL of commit 14c6e74). The synthesized column of the table gives the units as
they were before that queue.

Layout adds cells that synthesis does not see, and the floorplan allows for them:
about 1,100 hold delay cells a lane on the SRAM inputs, about 400 clock buffers a lane
and 900 at the top (a fanout limit of 8 also binds the clock tree), and about 1,300
repeaters in the strip under the lanes.

Pipeline and latency
--------------------

The statement of work asks that an LLR accepted at the input port be combined in its
bank within 12 cycles when nothing contends. We count the edges after the one that
accepts the beat (edge 0). Each row gives what is registered at that edge.

====== ================================================================ =====================
edge   registered                                                       unit
====== ================================================================ =====================
0      beat accepted (``llr_valid`` and ``llr_ready`` high) into the    ``llr_in``
       head register
1      launch bound (first beat of a packet only)                       ``llr_in``
2      descrambled LLRs, word address, place and overwrite flag of      ``descrambler``,
       each LLR (stage 1)                                               ``cb_addr_gen``
3      word updates in the top's flops at the strip, one per lane       ``router``
4      update in the lane's input flops at the partition pins           ``lane_in``
5      rescaled update at the head of the lane queue                    ``lane_in``
6      window lookup and allocate, SRAM read request                    ``pending_window``
7      SRAM read (the macro samples address and read enable)            ``bank_pipe``
8      read data in the register at the macro pins                      ``bank_pipe``
9      compare, forward, select and saturating add                      ``pending_window``
10     SRAM write (the macro samples address, data and mask)            ``bank_pipe``
11, 12 spare
====== ================================================================ =====================

The soft value is in its bank at edge 10, which leaves two cycles of the 12. A later
beat of the packet skips edge 1 and is written at edge 9. A beat that needs a second
or third sub-beat sends it one and two edges behind the first, and the port takes a
beat only when those sub-beats are already queued (:doc:`input_side`), so its last LLR
is written by edge 12. Because ``LAUNCH`` takes only an ``F`` below the step of the
LTE block-size table, every valid buffer holds at least 37 non-null positions, so no
beat hits one soft value twice, and a beat that meets the wrap at ``NCB`` touches at
most three words. The combine-latency check times such beats in the smallest valid
buffers (:doc:`own_checks`, Combine latency). An update
whose slots all overwrite skips the read and goes from the window to the merge stage.
An update that hits a word still in the window merges into that entry instead of
reading the macro, because the macro may not yet hold the entry's earlier updates. The
entry is written back after the merge. We keep an entry open until its last write has
been issued, so that a later update of the word forwards from the entry and never
reads stale data.

Two paths in this pipeline set the floorplan. The SRAM read path at edge 8 has about
1.3 ns for wire and clock skew (see `Timing at end of life`_), so each read-data
register sits at its macro's pins. The step at edge 9 (compare with the window, forward,
select and add) starts from that register and from the compute stage's own operand
registers in the window, and its result goes to the window entry and to the bank's
write registers, so the bank's pipeline is placed in the band against its macro and the
add beside the window's entries.

The window lookup at edge 6 decides from registered hit flags whether the update can go,
and whether its bank is free for a read comes from registers of the arbiter alone. The
merged entry is registered at edge 6 in a merge register, which writes the window entry
at edge 7. In that cycle the lookup of the next update and the compute stage take the
entry from the merge register instead of the stale entry. No stall is added and no edge
of the table moves. The lane page (:doc:`lane`) gives the bypasses, the reason for the
split and the model-check results.

Throughput
----------

The workload is a full-band 64-QAM subframe: 86,400 LLRs in two code blocks of
``K`` = 5,184 (``F`` = 0, ``R`` = 163, ``ND`` = 28, ``Kpi`` = 5,216), each with
``NCB`` = 15,648 and ``E`` = 43,200. The walk of each code block wraps the buffer
more than twice (43,200 > 2 x 15,564). It is sent once as a new transmission with RV 0
(``k0`` = 326) and once as a retransmission with RV 2 (``k0`` = 8,150).

At eight LLRs a cycle the subframe takes 86,400 / 8 = 10,800 beats. The figures
``newtx_cycles`` and ``retx_cycles`` count the cycles from the edge that accepts the
first beat to the edge that accepts the last, plus one, so a run without stalls gives
10,800. The limit is 14,400, which is 6 LLRs a cycle. That leaves 3,600 cycles for
stalls, one for every three beats. Every cycle in which ``llr_ready`` is low inside
the subframe adds one cycle to the figure.

We ran the workload's walks through the model's grouping of beats into word updates.
Of the 5,400 beats of a code block, 2,213 (RV 0) and 2,208 (RV 2) touch two words and
the rest touch one. No beat sends two updates to one lane, whatever the ``BASE``,
because two words of a beat share a lane only when their addresses differ by a
multiple of 4. A lane sees a new word about every eight beats and holds it in the
window for about five cycles, so the window does not fill. The stalls that remain are
these.

.. list-table::
   :header-rows: 1

   * - cause
     - cost
     - in the workload (est.)
   * - beat that needs two or more sub-beats (two words each)
     - one cycle per extra sub-beat
     - 2 (RV 0) and 6 (RV 2) per subframe
   * - walk slower than a beat a cycle (small ``R``)
     - the walk's rate, up to 14 cycles a beat (:doc:`input_side`, Stalls)
     - none
   * - start of a code block (descriptor set-up, sequential divide, first walk positions)
     - about 20 cycles
     - once, about 20 cycles
   * - clear before a new transmission with ``E`` < ``NCB`` (16 banks in parallel)
     - ``ceil(ceil(NCB / 16) / 16)`` cycles, 73 at ``NCB`` = 18,528
     - none (``E`` > ``NCB``)
   * - full window or lane queue
     - until an entry retires, about 5 cycles
     - none
   * - bank conflict with a read-out of another slot
     - about one cycle, mostly absorbed by the lane queue
     - none (no read-out runs)

We therefore expect about 10,820 cycles for both figures (estimate), which is 75% of
the limit. With a 4-entry window the statement of work accepts 5 LLRs a cycle, or
17,280 cycles.

Outside the workload a beat can meet more words. Going through every valid ``K``
below 512 and the ``K`` on both sides of each step of the block-size table, with ``F``
= 0 and the largest valid ``F``, ``NCB`` from ``Kpi`` to 3 ``Kpi`` and every start
position, a beat touches at most two words, except across the wrap at ``NCB``, where it
can touch three, and it never sends more than two updates to one lane. More filler bits
than the step would cluster the null positions of streams 0 and 1 (``K`` = 40, ``F`` =
39, ``NCB`` = 64 leaves five non-null positions, so one beat would update a soft value
twice and need more sub-beats than the queue holds). No LTE code block has that many,
and ``LAUNCH`` refuses them (interface specification, Registers).

Read-out
--------

For triple ``n`` the read-out needs the systematic value of column ``c`` and the
parity values of columns ``c`` and ``c - 1`` of row ``r`` (the formulas are in the
interface specification). A systematic word holds 16 positions of the systematic
stream and a parity word 8 of each parity stream. When ``R`` is a multiple of 16 these
are 16 rows and 8 rows of one column, so each column's cached words change once every
16 and 8 rows. Otherwise a word can span two columns. At ``K`` = 5,184 (``R`` = 163)
systematic word 10 holds rows 160 to 162 of column 0 and rows 0 to 12 of column 16, and
each of the two entries fetches its own copy. A parity word of column ``c`` is last
used by parity 2 of column ``c + 1`` (column 0 of the next row for column 31). Over a
code block this is about 1.5 word reads a beat, spread over 16 banks.

A read takes 6 cycles from request to the read-out (top flop, lane pin flop, SRAM,
read-data register, lane output flop, read-out capture). That is longer than the 3 to
4 beats between a word's last use and its successor's first, so the read-out fetches
each word ahead of its first use into a staging buffer and moves the word into its
column entry once the entry's last use has been sent. Positions at or beyond ``NCB``
and the filler of streams 0 and 1 are not read and give zero.

The workload's figure ``readout_cycles`` counts the cycles from accepting a request for
a ``K`` = 5,184 code block to sending its last beat (649 beats, the last with four
triples) with ``dec_ready`` held high. Its limit is 720. ``D = K + 4`` with ``K`` a
multiple of 8, so the last beat of every code block carries four triples.

When ``R`` is a multiple of 8 the column words turn over together. For ``K`` = 2,016
(``R`` = 64) all 32 parity words change on every eighth row, and on every sixteenth
row all 32 systematic words change with them. The 32 systematic words that change on
one row lie in one lane, and so do the 32 parity words, because their word offsets
(4 ``P(c)`` and 8 ``P(c)`` plus a term of the row) differ by multiples of 4. A lane's
read port returns one word a cycle, so such a row needs 32 or 64 cycles of one lane
while it lasts four beats. The single lane needs ``R`` a multiple of 32 for the parity
words (``K`` = 992, 1,008 and 2,016) and a multiple of 64 for the systematic words. At
``K`` = 1,248 and 1,760 (``R`` = 40 and 56) the 32 parity words that change together
fall 8 to each lane and 2 to each lane and issue port, and at ``K`` = 1,504 (``R`` = 48)
16 to each of two lanes. These sizes still take 1.38 to 1.41 cycles a beat, so one lane's
read port is not their only limit. We sketched the read-out's scheduling at cycle
level (one word per lane a cycle, 6-cycle reads, reads issued in order of first use, a
staging buffer that counts words from request until they enter their column entry) to
see what the staging depth buys.

============ ======= ======= ============================== ==============================
``K``        ``R``   beats   cycles, 16-word staging (est.)  cycles, 64-word staging (est.)
============ ======= ======= ============================== ==============================
5,184        163     649     681                            669
6,144        193     769     806                            797
2,016        64      253     470                            338
480          16      61      112                            89
============ ======= ======= ============================== ==============================

A staging buffer of 16 words meets the 720-cycle limit with some margin once the
descriptor fetch is added. It sends a ``K`` = 2,016 code block in about one cycle of
two, which the read-out must improve on. About 64 words bring it to three cycles of
four. That adds about 4,096 bits to the read-out, so the staging depth is set with the
read-out's first synthesis, and the bench reports the cycle count of both cases.

As built, each issue port serves the columns of one residue modulo 4 in order and owns
eight staging slots (32 words in all), which any lane can fill. A row
walker marks the entries whose word starts on a row and holds the marks of two rows.
These rows are not tied to the beats. The walker moves on once every entry marked on its
older row has been taken, and an entry is taken only when no word is on its way to it,
so the walker's lead over the beats is set by the entries that still wait and by the
staging slots. A port
takes the words of its columns strictly in order of first use, row by row and column by
column, and waits at a column whose entry still has a word on its way rather than
skipping it. Skipping it let a word first used one row later take the last staging slot,
while the word that the next beat needed waited behind it for that slot, and the slot
only freed after that beat (``K`` = 592 and 976 stopped after 7 beats, when the slots
were two for each lane and port). In first-use
order every word in a staging slot is first used no later than the word that waits, and
the current word that it replaces is last used at least 32 triples (four beats) before
that, so each slot empties before the waiting word is needed. The extra bench reads out
every LTE block size (``+test=readout_sizes``).

A response reaches its slot through one lane select per port, and its tag names the
port and the slot. A port takes at most one word a cycle, so the fetch reserves the
landing cycle when it offers a read: a lane queue offers its head only in a cycle in
which no other lane is offered a read for the same port. A lane answers a fixed 4 cycles
after taking a read unless a pass or a clear on the bank holds it back, so on-time words
of one port never land together. A late word can still meet another lane's word for its
port. The lower lane's word lands, the other is dropped, and the port reads it again
from the word address kept with its slot, which keeps its place in the move order.
Combining beside a read-out therefore costs time but never data. For example, with
``K`` = 6,144 (``R`` = 193) the words that one port needs next fall in one lane for
eight rows at a time, and that lane can now fill all eight of the port's slots where it
had two before.

The shared staging adds 2,555 logic cells to the top in the flow's synthesis (37,664 to
40,219, buffers and ties aside, RTL of commit 1481b1e before and 56b8ae6 after), and sign-off's size
check counts 40,215 against at most 42,000. With ABC's buffers ``synth_cells`` goes from
40,551 to 43,292. About 990 of the logic cells are the 14-bit word addresses kept with the
slots and the selection of a lost slot's address, and the rest the four lane selects,
the landing and the per-port slot allocation.

Held from its first beat to 720 cycles per 649 beats, the ratio of the limit, the
read-out is too slow for 106 of the 188 LTE sizes at one placement or more and for 102
to 106 at any single one (``+test=readout_rate_all``, every ``BASE`` mod 16 and random
``BASE`` values, ``runs/readout_sizes.rst``): all 91 sizes below ``K`` = 1,024 and 15 from
1,024 up. The worst is ``K`` = 80 at 31 cycles after the first of its 11 beats (2.82
cycles a beat), and among the large blocks the sizes with ``R`` a multiple of 8, ``K`` =
2,016 at 1.44 and ``K`` = 1,248 and 1,760 at 1.41. ``K`` = 1,024 takes 142 to 146 cycles
against 143. ``K`` = 6,144 keeps the ratio with at most 788 cycles after its first beat
against 853, and ``K`` = 5,184 meets its limit with at most 683 cycles from the request.
With two slots for each lane and port, 155 sizes were over, ``K`` = 2,016 took 1.87
cycles a beat and ``K`` = 6,144 1.60. The miss stands in ``signoff/pending`` as ``readout_rate``, and the changes
estimated for it are in the design review (S4, V1 to V7, V2 built).

Clocks, modes and resets
------------------------

========= ========= ====================================== ==============
clock     port      function                               shift
========= ========= ====================================== ==============
``clk``   ``clk``   10 ns                                  40 ns
``pclk``  ``pclk``  20 ns, asynchronous to ``clk``         40 ns
========= ========= ====================================== ==============

The modes are ``func`` and ``shift``. In ``shift`` both clocks come from the tester at
25 MHz, ``scan_en`` and ``test_mode`` are 1, ``test_mode`` holds both resets inactive
and opens the clock gates, and no scan chain mixes ``clk`` and ``pclk`` flops.

``rst_n`` enters a ``clk`` synchronizer of two stages without an asynchronous clear,
so that both its assertion and its release act at clock edges. The second stage is
``lane_rst_n``, which goes to every lane and blocks the SRAM enables. A third flop
gives ``core_rst_n``, which clears the top's ``clk`` registers one cycle later. The
read-out, 7 mm east of the synchronizer, has a third flop of its own that samples the
same second stage, so its reset tree starts in the east column and switches at the same
edges as ``core_rst_n``. This
order keeps a reset from landing inside a macro's hold window, and it is why the SRAM
address, data and mask flops have no reset. ``presetn`` has the same synchronizer in
``pclk``. Each reset is also synchronized into the other domain and clears that
domain's half of every crossing synchronously (``apb_rst_clk`` on the ``clk`` side),
so that no crossing is left half reset.

The interface specification gives both resets a minimum length of 160 ns. The longest
chain that a reset must cover is a crossing whose sending half is in the slower domain.

=================================================================== ==========
step (``presetn``, launch crossing)                                 worst case
=================================================================== ==========
``pclk`` synchronizer and third flop clear the sending half          60 ns
``clk`` side asserts ``apb_rst_clk`` (in parallel)                  30 ns
stale launch toggle leaves the two ``clk`` synchronizer stages       20 ns
total before the ``clk`` side may be released                       80 ns
=================================================================== ==========

The same chain for ``rst_n`` with a ``clk`` sender and a ``pclk`` receiver comes to
70 ns. The synchronized copies release two to three edges after the port rises, which
adds margin, and 160 ns is twice the longest chain.

Timing at end of life
---------------------

The part is qualified for a 15-year life, so timing is signed off at end of life. The
sign-off applies 5% OCV, and the statement of work adds 4% of aging to late cell
delays for setup and to the capture clock for hold.

===================== ========= =========
derate                late      early
===================== ========= =========
cell delay            1.09      0.95
net delay             1.05      0.95
===================== ========= =========

The uncertainty is 300 ps for setup and 50 ps for hold. The transition limits are
0.8 ns on data nets and 0.4 ns on clock nets, set in the SDC, and the SRAM inputs have
their own limit of 0.595 ns, the edge of their Liberty tables.

The SRAM read path has least margin. At the slow corner (1.08 V, 125 C) and a clock
slew of 0.35 to 0.40 ns the macro's clock-to-output is 7.40 ns, or 8.08 ns derated.

=========================================== ==========
read path, slow corner                      ns
=========================================== ==========
clock period                                10.00
setup uncertainty                           -0.30
SRAM clock-to-output, derated               -8.08
read-data register setup                    -0.30
left for wire, skew and clock OCV           1.32
=========================================== ==========

About 1.3 ns is left for the wire from the macro's outputs to the register, and for
the SRAM clock arriving later than the register's clock. The register therefore sits
at the pins, and the lane's clock tree must not deliver the SRAM clock late.

The SRAM inputs need a long hold. At the slow corner and a clock slew of 0.35 to
0.40 ns, hold on data, mask and address is 1.10 to 1.16 ns (0.51 ns at the fast
corner). A flop next to the macro gives about 0.4 ns of clock-to-output, less after
the early derate, so about 0.85 ns is missing. Two delay cells
(``sg13g2_dlygate4sd3_1``, about 0.6 ns each at the slow corner) close it on each pin.
A bank has 141 input pins (10 address, 64 data, 64 mask, 3 enables), so a lane needs
about 4 x 141 x 2 = 1,128 delay cells. They add about 1.4 ns to the write path, which
has most of its cycle free.

Floorplan
---------

The die is a rectangle of about 8,000 x 1,270 um. The four lanes sit in a row along
the north, ``u_lane0`` at the west to ``u_lane3`` at the east, with plain 60 um
channels between them. A strip of about 200 um under the row carries the router's
word-update buses, the read-out's request and data buses, the descriptor fields for
the read-out, their repeaters and the clock trunk. The input side (``llr_in``,
``descrambler``, ``cb_addr_gen``, ``router``) sits at the south end of a column west
of ``u_lane0``, beside the LLR pins and the strip, with ``apb_regs`` and ``cdc`` at its
north end; their APB nets cross the input side to the APB pins on the south edge. ``readout`` sits in a column east of ``u_lane3``, beside the decoder pins.

=========================== ==========
width, west to east         um
=========================== ==========
west margin                 45
input column                350
four lanes                  6,880
three channels              180
read-out column             500
east margin                 45
total                       8,000
=========================== ==========

=========================== ==========
height, north to south      um
=========================== ==========
north margin                35
lanes                       1,000
strip                       200
south margin                35
total                       1,270
=========================== ==========

Each lane is about 1,720 x 1,000 um. Two macros sit along its north edge (orientation
R0, pins facing south) and two along its south edge (MX, pins facing north), so that
all four face a logic band across the middle. A macro is 784.48 x 336.46 um with a
10 um halo. Across the lane, two macros with their halos and a 110 um channel between
the south pair take 2 x 804.48 + 110 = 1,719 um. The channel carries the lane's pins
to its south edge, where the clock pin sits on Metal4 at the centre. Down the lane,
the two macros take 672.92 um, which leaves about 311 um between them after 8 um of
edge spacing on each side, and about 290 um of band outside the halos. Each bank's
pipeline is placed in the band against its macro's pins.

Utilization is the synthesized standard-cell area over the core area less the macros
and their halos. The lane's 1,720,000 um² less 4 x 804.48 x 356.46 = 1,147,060 um²
leaves 572,940 um², so the starting utilization of 52% allows about 298,000 um² of
cells. At about 20 um² a cell (a flip-flop is 49 um² and a NAND2 7.3 um²) that is the
lane's 15,000 cells. The lane's outline is set from its first synthesis at 52%.
Counting the macros (4 x 263,946 um²) the same lane is at 79%. The layout's own cells
(delay cells and clock buffers, about 28,000 um²) take it to about 57% of the area
left for cells.

The strip's routing runs on Metal3 and Metal5, both horizontal at a pitch of 0.48 um,
which gives 2 x 416 = 832 tracks over 200 um. The densest point is just east of
``u_lane0``.

=================================================== ======
eastbound wires east of ``u_lane0`` (est.)          wires
=================================================== ======
word updates to lanes 1 to 3 (3 x about 95)          288
clear ports of lanes 1 to 3 (3 x 24)                  72
read port of ``u_lane0`` to ``readout``               93
descriptor fetch of the read-out                      57
status, reset, test and scan of lanes 1 to 3          12
total                                                522
=================================================== ======

About 520 wires take 63% of the 832 tracks. The floorplan script reports the
strip's track use. The channels between lanes stay plain, and at 60 um they are under
the 100 um that the statement of work allows.

Pins are placed by side. The LLR stream is on the west edge, the decoder interface on
the east edge, and APB, ``clk``, ``rst_n`` and the test port on the south edge, with
``clk`` at the west end beside the modem's clock generator.

Clock tree
----------

The clock enters at the south-west corner. The trunk is one buffered tree of equal
branches along the strip. It runs from the entry to the strip's centre, splits twice,
and rises to each lane's clock pin on Metal4. The lane pins are about 1,780 um apart,
at about 1,255, 3,035, 4,815 and 6,595 um from the west edge. The branch to each pin
is then about 3,925 + 1,780 + 890 um along the strip plus about 235 um up, or about
6.8 mm, which is also the direct distance to ``u_lane3``'s pin, so the balanced tree
costs no insertion delay. The trunk is on Metal5 along the strip and on Metal4 up to
the pins, at 0.40 um width and 0.42 um spacing (twice the minimum), and the first
level inside each lane follows the same rule. The top's own registers hang off taps
balanced to the lanes' internal latency. The router's flops for ``u_lane0`` and the
read-out's flops for ``u_lane3`` take their clock from that lane's branch, because on
these short paths (about 1 mm) the launch and capture clocks would otherwise part for
about 2.4 ns and cost up to 1.1 ns of hold.

=============================================== =========
insertion delay, slow corner with derates       ns (est.)
=============================================== =========
trunk, entry to lane clock pin                  2.0
lane tree, pin to flops and SRAM clock pins     2.0
margin                                          1.1
limit                                           5.1
=============================================== =========

The trunk's 2.0 ns over 6.8 mm asks for about 0.3 ns a millimetre, with repeaters on
the double-width Metal5 spaced so that the clock transition stays under 0.4 ns. The
lane tree drives about 3,000 sinks through about 400 buffers of fanout 8, in five
levels. The skew across every ``clk`` register and SRAM clock pin, taken flat over the
hierarchy, must be at most 0.7 ns. Reaching three far lanes on double-width trunks
within the cap is the main clock-tree risk, and the clock-tree script reports the
insertion delay and skew of every lane.

Power grid
----------

The lane's grid is Metal1 rails, Metal4 and Metal5 stripes in the band, Metal5 stripes
across each macro's Metal4 supply pins, and TopMetal1 straps, which are the lane's
supply pins. The top's grid adds TopMetal2 straps across the die, joined to the lanes'
TopMetal1 straps, and is fed at the west and east ends of its TopMetal2 straps, where
the chip's ring meets the block.

The drops of the two levels add, so the 3% static IR-drop limit is shared.

=========== ====== ===============================================================
level       limit  reason
=========== ====== ===============================================================
top         1.8%   straps fed from both ends carry four lanes' current up to
                   4 mm to the centre of the die
lane        1.2%   every cell is within a few hundred um of a TopMetal1 strap
total       3.0%
=========== ====== ===============================================================

Layers
------

========= ============================================================
level     routing layers
========= ============================================================
lane      Metal1 to Metal5 and TopMetal1, its supplies included
top       every layer, with TopMetal2 for power
========= ============================================================

Sign-off levels
---------------

====== ============================== ====================================== =============
level  configuration                  limits                                 cell ceiling
====== ============================== ====================================== =============
lane   ``signoff/harq_lane.toml``     ``signoff/harq_lane.limits.toml``       30,000
top    ``signoff/harq_top.toml``      ``signoff/harq_top.limits.toml``        28,000
====== ============================== ====================================== =============

The lane is signed off on its own and is then used as a hardened block at the top.
The top's throughput figures ``newtx_cycles``, ``retx_cycles`` and ``readout_cycles``
come from the bench's workload run.

Rules settled by this specification
-----------------------------------

The following rules complete the interface specification. The reference model follows
them.

1. Both registers of the Gold sequence reset to zero with ``rst_n``. A packet whose
   slot has ``FIRST`` clear and that follows ``rst_n`` before any packet with
   ``FIRST`` set is passed with no LLR negated. ``presetn`` alone keeps the sequence.
2. ``k0`` never needs the reduction modulo ``NCB``. For a valid descriptor
   ``k0 < 0.75 NCB + 8R <= NCB``, because ``8R = Kpi / 4 <= NCB / 4``.
3. A packet ends at its ``llr_last`` beat. A packet that has received ``E`` LLRs
   stays in progress, with its slot busy, until its ``llr_last`` arrives. A beat with
   ``llr_first`` cuts a packet in progress when the beat is presented, whether or not
   a launched slot waits for it, and the cut packet ends with ``ERROR`` even if it
   carried ``E`` LLRs. The beat then waits for its launch.
4. The clear before a new transmission is decided by ``E < NCB`` (not by the number
   of non-null positions). It writes zero to all 16 soft values of each of the
   ``ceil(NCB / 16)`` words, the soft values at ``NCB`` and above included, before the
   packet's first update. With ``E >= NCB`` nothing is cleared and the null positions
   keep their old contents, which no read-out returns.
5. A clear counts as an update of every soft value in its words, so a read-out of
   another slot whose buffer overlaps sees each value before or after the clear.
6. A soft value that no packet or clear has written since power-up is undefined, and
   the read-out returns whatever the SRAM holds. The model marks such values, and the
   bench never compares them.
7. The writes that ``rst_n`` loses are the updates not yet written to the SRAM. Each
   soft value then holds the result of a prefix of its updates, in the packet's order.
8. How a beat is split into word updates is free, provided each update lists its LLRs
   in ascending soft-value order and the updates of a beat reach the lanes in the
   packet's order. The model starts a new update when the word changes or when a soft
   value would not rise.

Verification
------------

The reference model (``model/harq_model.py``, Python standard library only) gives the
outcome of any sequence of descriptors, launches, beats, resets and read-outs at the
level of ports and registers, without cycles. It contains the Gold sequence with the
1600-step advance, the circular-buffer walk, the rescale and combine rules, the clear,
short and long packets, the 16 banks with the word mapping above, and the read-out.
Its unit tests (``python3 -m unittest discover -s model``, also ``make model-test``)
type in the workload figures and check the walk against a sub-block interleaver built
directly from 3GPP TS 36.212 and the sequence against the recurrences of 3GPP
TS 36.211. Test inputs that the project generates from the model are kept in
``tests/cases/`` with their generator.

The self-checking top-level testbench is written from this specification and the
interface specification, independently of the RTL. Its runs compare against the
model's results.

================== ===============================================================
run                content
================== ===============================================================
workload           new transmission (RV 0) and retransmission (RV 2) of the
                   subframe and the read-out of both code blocks, printing
                   ``FIGURE newtx_cycles``, ``FIGURE retx_cycles`` and
                   ``FIGURE readout_cycles`` and giving the activity for power
passes             beat 1,945 of a new transmission with RV 0 and RV 2, mixed
                   overwrite masks, ``E`` < ``NCB`` with its clear
codeword           two-block codewords with ``E`` mod 8 = 2, 4 and 6, LLRs of
                   -32 with both sequence bits, ``FIRST`` clear after ``rst_n``
packets            short and long packets, ``llr_first`` inside a packet, beats
                   discarded outside a packet and after ``rst_n``
readout            random ``dec_ready`` back-pressure, ``K`` = 480 (``R`` = 16),
                   ``K`` = 2,016 (``R`` = 64), filler, ``NCB`` < 3 ``Kpi``,
                   invalid descriptor
registers          register map, refused launches and descriptor writes,
                   ``pslverr`` cases, ``DONE`` and ``ERROR`` clearing
overlap            combining one slot while reading out another with an
                   overlapping buffer, filler and tiny buffers (``K`` = 40)
reset_core         ``rst_n`` alone in mid-packet, mid-read-out and in each
                   cycle of the launch and completion handshakes, then a
                   read-out of data written before it, and an access in the
                   first cycle after the reset
reset_apb          ``presetn`` alone in the same places, and an APB transfer
                   in the first ``pclk`` cycle after it
reset_both         both resets together at the minimum length, from a random
                   start state
random             random valid descriptors, bases and packets
================== ===============================================================

The lane's pending-write window and its pipeline are model-checked with two Murphi
models at the smallest size at which updates collide, run by ``make model``. The first
models the messages of the lane port (updates, clears and read requests) and treats a
message that a state does not expect as an error. The second models the lane pipeline
cycle by cycle, from the window lookup to the write-back, with mixed overwrite masks
and only the stalls and bypasses stated here. Both check ownership, data, order and
deadlock. What they find, and each decision taken while writing them, is added to this
specification, and each counterexample becomes a bench case.

The project's own scripts measure what the sign-off command does not: utilization,
channel widths, insertion delay and skew taken flat, the trunk report, the end-of-life
derate in the SDC, the combine latency, a scan shift simulation through every chain and
a short four-state simulation in which no control output is unknown after reset.

RTL freeze
----------

The RTL is frozen at commit 9d6cddf. The routed runs of both levels after it called
for no RTL change until the lane's third pass: the second review's cases were answered
by bench runs on this RTL, and the other timing misses are taken in the layout. From here
on an RTL change needs a reason from a report, a review finding or a failing bench run,
named in its commit. CI runs coverage at both levels with the bench.

A first change was made under this rule. The lane's routed sign-off run misses setup
by 1.337 ns at the slow corner (the lane's ``slack`` row in ``signoff/pending``, and the
third pass in ``runs/lane_route.rst``). The path ran from the window's hit flags through
the lookup and the read arbiter back into the window entries' clock-gate enables, 27
stages in one cycle, and those gates see the clock about 1.34 ns before their launching
flops. The window now writes its entries from a merge register one cycle after the
lookup, with bypasses, and the arbiter gives the window a bank-free signal made from
registers, so that no single-cycle path runs from the hit flags through the arbiter into
the entries (:doc:`lane`, section Hit flags and the merge register). The lane's ports,
its port timing and the block's latency and throughput are unchanged.

A second change was made under the same rule. The lane's routed sign-off run of record
(run 11 in ``runs/lane_route.rst``, the lane's ``slack`` row in ``signoff/pending``)
missed setup by 0.722 ns at the slow corner, in 76 of 80 endpoints on a path from the
compute stage's token through the entry select, across the band to the bank's add and
back into the window entry within one cycle. The combine step moved into the window,
where it reads the bank's read-data register and writes both the entry and the bank's
write registers, and its operands are copied from the entry into registers of their own
as the pass enters the compute stage. The lookup's two conditions (read needed, add on a
pending soft value) are formed for each entry and then selected by the hit flags, which
took the other four endpoints' 96-bit select off the path (:doc:`lane`, section Compute
operands and the combine step). Ports, port timing, stalls, latency and throughput are
unchanged: the lane bench gives the same cycle counts (10,813 and 10,816 for the
workload).

A third change was made under the same rule. The lane's recorded sign-off run (run 18
in ``runs/lane_route.rst``, the lane's ``slack`` row in ``signoff/pending``) missed setup
by 0.549 ns at the slow corner in two classes: from C's bank register, whose 64 selects of
the read data hung behind a chain of five small buffers, through the add into the banks'
write registers; and from the update queue's head register through the lookup and the
pop into the queue entries' clock-gate enables, whose clock comes 1.24 ns early. The
read-data select now takes its bank from eight copies of that register, one for each
8-bit slice, and the queue's entry gates are enabled by the accepted update at the write
pointer without the pop (:doc:`lane`, section Bank select copies and the update queue's
gate enables). Ports, port timing, stalls, latency and throughput are unchanged.

The outline is fixed with the RTL: the lane is 1,701.12 x 922.32 um and the top
8,494.08 x 1,183.14 um. The locked limits do not carry it yet.
