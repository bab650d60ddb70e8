Control side of the top level
=============================

The control side is three units of ``harq_top``: ``apb_regs`` on ``pclk`` holds the
descriptor slots and the status, ``cdc`` owns the resets and every crossing between
``pclk`` and ``clk``, and ``readout`` on ``clk`` serves the decoder. The core never
reads a ``pclk`` register directly. A slot's descriptor reaches ``clk`` through the
launch crossing when it is launched, and through the descriptor fetch when a read-out
names it. This page describes how the units work, what each crossing does cycle by
cycle, and what each reset does to them. What is seen at the ports and registers is
specified in the interface specification; where this page and that one differ, the
difference is listed at the end.

Registers
---------

``apb_regs`` decodes, checks and carries out every transfer at the ``pclk`` edge that
samples its setup phase (``psel`` high, ``penable`` low). ``pready``, ``pslverr`` and
``prdata`` are registered at that edge, so every transfer completes in its first
access cycle. A register change made by a transfer is therefore visible from the edge
that starts its access phase.

The descriptor fields are stored exactly as wide as their fields; other bits of a
write are dropped and read back as zero. Writes honour ``pstrb`` byte by byte. Each
byte of each slot's fields sits behind its own clock gate (``clock_gate``, 128 in
all, ``test_mode`` on the test pin), enabled by an accepted write of that field with
that strobe, so the flops load ``pwdata`` directly. The
refusal rules are applied as follows.

.. list-table::
   :header-rows: 1

   * - transfer
     - outcome
   * - read of ``ID``, ``STATUS`` or a slot field
     - the value, no error
   * - read of ``CLEAR`` or ``LAUNCH``
     - zero, no error
   * - read of any other address, including offsets 0x18 and 0x1C of a slot
     - zero with ``pslverr``
   * - write of a slot field
     - ``pslverr`` and no change when ``CORE_READY`` is 0, when the slot is busy
       (launched or queued) or when it is being read out
   * - write of ``LAUNCH`` with ``pstrb[0]``
     - ``pslverr`` and no change when ``CORE_READY`` is 0, when the slot is busy or
       being read out, or when its descriptor is not valid
   * - write of ``LAUNCH`` or ``CLEAR`` without ``pstrb[0]``
     - no change, no error
   * - write of ``CLEAR`` with ``pstrb[0]``
     - clears the ``DONE`` and ``ERROR`` bits set in ``pwdata[15:8]`` and
       ``pwdata[23:16]``, never an error
   * - write of ``ID``, ``STATUS`` or any other address
     - ``pslverr``, no change

Each slot carries a validity flag, reset to 0 and recomputed whenever a field write of
the slot is accepted, from the slot's values with the written bytes merged in. The
launch check and the descriptor fetch look at the flag only. The launch queue is an
eight-entry FIFO of slot numbers, written by an accepted ``LAUNCH`` and read by the
launch crossing, so slots are launched in the order of their ``LAUNCH`` writes.

A completion that arrives at the same edge as a ``CLEAR`` of the same bit wins, so
the bit ends set. A completion for a slot that is not busy is ignored. ``CORE_READY``
is set at the first ``pclk`` edge at which the core's idle level (see below) is high
and ``rst_n`` is not seen in ``pclk``. It is cleared by ``presetn`` and by ``rst_n``,
and stays 0 while ``rst_n`` is seen in ``pclk``.

``READOUT`` and ``READOUT_SLOT`` are set by a descriptor fetch that finds the slot not
busy, whether or not its descriptor is valid, and cleared by the end of that
read-out. To keep the fetch consistent with the transfers, ``apb_regs`` serves a
fetch only at an edge that does not act on a transfer, which delays it by at most one
``pclk`` cycle. A fetch and a ``LAUNCH`` of one slot therefore never meet at one edge,
and exactly one of the two succeeds.

All slot reads, the launch queue head and the fetch share one slot multiplexer. A
transfer that addresses a slot owns it at its setup edge, a waiting fetch owns it at
any other edge, and the queue head is offered to the crossing only when neither needs
it.

Crossings
---------

Every crossing uses ``cdc_sync`` (two flops, nothing but the second flop hangs on the
first). Launch, completion and descriptor fetch each use a four-phase handshake: the
sending side raises a request level, the receiving side acts once it sees the
request through its synchronizer and raises an acknowledge level, the sender drops
the request on seeing the acknowledge, and the receiver drops the acknowledge on
seeing the request fall. The data of each crossing sits in registers of the side
that sends it. These registers load only while their handshake is idle and have no
reset, so a reset of the sending domain cannot change them while the other side may
still read them.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - ``rst_n`` to ``lane_rst_n``, ``core_rst_n``
     - port
     - ``clk``
     - reset synchronizer, two flops, third flop for ``core_rst_n``
   * - ``rst_n`` to ``core_rst_pclk``
     - port
     - ``pclk``
     - reset synchronizer, two flops and an output flop
   * - ``presetn`` to ``apb_rst_n``
     - port
     - ``pclk``
     - reset synchronizer, two flops
   * - ``presetn`` to ``apb_rst_clk``
     - port
     - ``clk``
     - reset synchronizer, two flops and an output flop
   * - launch request ``launch_req``
     - ``pclk``
     - ``clk``
     - synchronizer
   * - launch acknowledge ``launch_ack``
     - ``clk``
     - ``pclk``
     - synchronizer
   * - ``launch_slot`` to ``launch_base`` (105 bits)
     - ``pclk``
     - ``clk``
     - data qualified by the synchronized launch request
   * - completion request ``done_req``
     - ``clk``
     - ``pclk``
     - synchronizer
   * - completion acknowledge ``done_ack``
     - ``pclk``
     - ``clk``
     - synchronizer
   * - completion slot and error flag (4 bits)
     - ``clk``
     - ``pclk``
     - data qualified by the synchronized completion request
   * - fetch request ``fetch_req``
     - ``clk``
     - ``pclk``
     - synchronizer
   * - fetch acknowledge ``fetch_ack``
     - ``pclk``
     - ``clk``
     - synchronizer
   * - fetch slot and end flag (4 bits)
     - ``clk``
     - ``pclk``
     - data qualified by the synchronized fetch request
   * - ``rdesc_rsp_busy`` to ``rdesc_base`` (50 bits)
     - ``pclk``
     - ``clk``
     - data qualified by the synchronized fetch acknowledge
   * - core idle level
     - ``clk``
     - ``pclk``
     - synchronizer (``core_idle_pclk``)

The qualified data are stable for at least two edges of the receiving clock before
they are first sampled, and stay stable until the handshake is idle again. Their paths
need a ``set_max_delay -datapath_only`` of one receiving clock period (10 ns into
``clk``, 20 ns into ``pclk``) in place of the asynchronous clock groups, and the ``d``
input of every first synchronizer stage needs the same treatment.

Launch
~~~~~~

The launch queue offers its head on ``head_valid`` and the descriptor of the head
slot on ``head_*``. Cycle by cycle, with P for ``pclk`` edges and C for ``clk``
edges:

#. P0: ``head_valid`` and ``head_ready`` are high. The hold registers (``launch_*``)
   load, ``launch_req`` rises, ``head_ready`` falls and the queue pops.
#. C1, C2: the request passes the synchronizer. C3: ``launch_valid`` rises.
#. The input side takes the launch at the first C edge with ``launch_ready`` high.
   At that edge ``launch_valid`` falls and ``launch_ack`` rises.
#. Two P edges later the acknowledge is seen and ``launch_req`` falls at the next P
   edge. Two C edges later ``launch_ack`` falls. Two P edges after that, the crossing
   is idle and ``head_ready`` rises at the next P edge.

From the queue pop to ``launch_valid`` takes 3 ``clk`` cycles plus up to one of
synchronizer phase, about 30 ns. From the take to the next ``head_ready`` takes about
6 ``pclk`` and 3 ``clk`` cycles, about 150 ns, which is far below the length of any
packet.

A launch is started once the input side has taken the first beat of its packet, even
though the input side takes the launch itself only when that beat reaches the head
of its skid buffer. Until then the launch can still be withdrawn: ``launch_drop`` is
high while ``apb_rst_clk`` is high or the synchronized request is low (the ``pclk``
half was cleared by ``presetn``), and ``launch_valid`` then falls at the next C edge
unless ``llr_in`` raises ``launch_claim``. The claim is high while a first beat is in
the skid buffer without a bound slot, or is being accepted at that edge. Because
``llr_ready`` is a register, ``llr_in`` opens the port to a new packet only for a
launch that is not being dropped at the same edge, so a first beat can never be
taken for a launch that is already gone. A claimed launch stays valid until the input
side takes it. A take while ``apb_rst_clk`` is high, or after the request has fallen,
raises no acknowledge.

For example, with ``presetn`` falling just after a ``LAUNCH`` write, ``launch_valid``
can rise at the same C edge as ``apb_rst_clk``. If the packet's first beat is
accepted at the next edge, the launch is kept, the packet is combined with the
copied descriptor and its completion is dropped (see Resets). If no beat is accepted
there, ``llr_ready`` stays low and the launch is withdrawn.

Completion
~~~~~~~~~~

#. C0: ``done_valid`` and ``done_ready`` are high. The slot and error flag load into
   the hold registers, ``done_req`` rises and ``done_ready`` falls.
#. Two P edges later the request is seen. At the next P edge ``complete_valid`` is
   high for one cycle with the slot and flag captured from the hold registers, and
   ``done_ack`` rises. ``apb_regs`` updates ``BUSY``, ``DONE`` and ``ERROR`` at the
   edge after that.
#. Two C edges later ``done_req`` falls, two P edges later ``done_ack`` falls, and
   two C edges later ``done_ready`` rises at the next C edge.

Descriptor fetch
~~~~~~~~~~~~~~~~

#. C0: ``rdesc_req_valid`` and ``rdesc_req_ready`` are high. The slot loads into the
   hold register with the end flag clear, and ``fetch_req`` rises.
#. Two P edges later the request is seen, the slot and flag are captured and
   ``fetch_valid`` rises. ``apb_regs`` takes it at the first edge that does not act
   on a transfer: the response (busy, valid, ``K``, ``F``, ``NCB``, ``BASE``) loads
   into the response registers, ``READOUT`` is set if the slot is not busy, and
   ``fetch_ack`` rises.
#. Two C edges later ``rdesc_rsp_valid`` is high for one cycle with the response,
   and ``fetch_req`` falls. The handshake then returns to idle as above, and
   ``rdesc_req_ready`` rises one C edge after it is idle.

A request takes about 4 ``pclk`` and 3 ``clk`` cycles from acceptance to response,
about 110 ns. ``rdesc_end`` sets an end flag. While it is set ``rdesc_req_ready``
stays low, and as soon as the handshake is idle the end travels as a request of its
own with the end flag set, which clears ``READOUT`` and is not answered. The end of a
read-out therefore always reaches ``pclk`` before the next fetch.

Core idle
~~~~~~~~~

A ``clk`` flop is high when ``in_idle`` and ``ro_idle`` are high, ``done_valid`` is
low, every ``clk`` half of the three handshakes is idle, no launch request is seen
and neither the presetn discard (below) nor ``apb_rst_clk`` is active. It passes a
synchronizer to ``core_idle_pclk``.

Resets
------

Each reset is sampled by a synchronizer in each domain, without asynchronous clear,
so its assertion and its release both act at edges of that domain. In scan
(``test_mode`` high) all four reset outputs are held inactive.

.. list-table::
   :header-rows: 1

   * - output
     - domain
     - asserted after the port falls
     - released after the port rises
   * - ``lane_rst_n``
     - ``clk``
     - 2nd ``clk`` edge, at most 20 ns
     - 2nd ``clk`` edge
   * - ``core_rst_n``
     - ``clk``
     - 3rd ``clk`` edge, at most 30 ns
     - 3rd ``clk`` edge
   * - ``core_rst_pclk``
     - ``pclk``
     - 3rd ``pclk`` edge, at most 60 ns
     - 3rd ``pclk`` edge
   * - ``apb_rst_n``
     - ``pclk``
     - 2nd ``pclk`` edge, at most 40 ns
     - 2nd ``pclk`` edge
   * - ``apb_rst_clk``
     - ``clk``
     - 3rd ``clk`` edge, at most 30 ns
     - 3rd ``clk`` edge

``core_rst_n`` and ``apb_rst_n`` drive the asynchronous reset pins of their domain's
flops; both are outputs of flops of that domain, so they change only at its edges.
The other domain's view (``core_rst_pclk`` in ``pclk``, ``apb_rst_clk`` in ``clk``)
clears that domain's half of every crossing synchronously and holds it cleared for
as long as it is high: the request and acknowledge flops, ``head_ready``,
``launch_valid`` (unless the launch is claimed, see Launch), ``done_req``,
``rdesc_req_ready``, ``rdesc_rsp_valid``, the end flag, ``complete_valid`` and
``fetch_valid``. The synchronizers themselves are reset
only by their own domain; the minimum reset length makes sure that their inputs have
been cleared and have passed them before the held half is released.

``rst_n`` alone
~~~~~~~~~~~~~~~

The ``clk`` side of the control units resets, so a read-out in progress stops
without ``dec_last``, ``dec_req_ready`` and ``done_ready`` are low, and the core's
idle flop is low. While ``core_rst_pclk`` is high, ``apb_regs`` clears ``BUSY``,
sets ``ERROR`` for every slot that was busy (which covers every queued slot), empties
the launch queue, clears ``READOUT`` and ``CORE_READY`` and refuses ``LAUNCH`` and
field writes. The descriptor fields keep their values. ``CORE_READY`` returns once
the core's idle level is seen after the reset.

``presetn`` alone
~~~~~~~~~~~~~~~~~

Every ``pclk`` register clears (``ID`` is a constant), including the queue, so
launches not yet taken by the core are lost. A launch whose first beat the input
side has taken (see Launch) is a started packet. It runs to its end with the
descriptor it copied, because the launch hold registers have no reset. While
``apb_rst_clk`` is high, ``cdc`` sets a discard flag, and from then on
``done_ready`` is high and every completion is taken and dropped, until the core is
idle (``in_idle`` and ``ro_idle`` high, ``done_valid`` and ``launch_valid`` low).
``in_idle`` falls at the edge that takes a launch, so the flag cannot clear in the
cycle between the take and the start of the packet. No new launch can
start before that, because ``CORE_READY`` needs the idle level, which stays low while
the flag is set. The read-out refuses new requests while ``apb_rst_clk`` is high and
drops a request that is waiting for its descriptor; a read-out already accepted
finishes and its end request clears a ``READOUT`` bit that is already clear.

Minimum length
~~~~~~~~~~~~~~

With ``t0`` the fall and ``t1`` the rise of a reset at the port, the cycle counts
above give two conditions per reset. For ``rst_n``, the ``pclk`` half is cleared by
``t0`` + 80 ns (three edges to ``core_rst_pclk`` and one to act) and that reaches
the ``clk`` synchronizers by ``t0`` + 100 ns, while the ``clk`` side leaves reset no
earlier than ``t1`` + 20 ns, so ``rst_n`` must be low for at least 80 ns. The ``clk``
half, in reset by ``t0`` + 30 ns, reaches the ``pclk`` synchronizers by ``t0`` +
70 ns, and ``core_rst_pclk`` falls no earlier than ``t1`` + 40 ns, which needs 30 ns.
For ``presetn``, the ``clk`` half is cleared by ``t0`` + 40 ns and reaches the
``pclk`` synchronizers by ``t0`` + 80 ns, while ``pclk`` leaves reset no earlier
than ``t1`` + 20 ns, which needs 60 ns. The ``pclk`` half, reset by ``t0`` + 40 ns,
reaches the ``clk`` synchronizers by ``t0`` + 60 ns, and ``apb_rst_clk`` falls no
earlier than ``t1`` + 20 ns, which needs 40 ns. The specified 160 ns (8 ``pclk``
cycles) covers the longest of these, 80 ns, twice.

After a reset
~~~~~~~~~~~~~

An APB transfer whose setup phase is sampled while ``apb_rst_n`` is still low (the
first two ``pclk`` edges after ``presetn`` rises) is not lost: ``apb_regs`` serves
any access phase that has not been answered, one edge late, so that transfer
completes with one wait state, or two if its setup phase was sampled at the first
edge. Every later transfer has none.

Read-out
--------

A request on ``dec_req_*`` starts a descriptor fetch. A busy answer sends the
read-out back to ask again. Otherwise the descriptor is captured, ``R``, ``ND``,
``Kpi``, the parity span ``NCB - Kpi`` and the parity base word ``BASE + 2R`` are
derived in two cycles, and ``dec_req_ready`` is raised for one cycle. The edge that
accepts the request also starts the walk and the word fetch, so the accepted request
costs no set-up time in the read-out's cycle count. An invalid descriptor is answered
with one beat with ``dec_count`` 0, ``dec_last`` set and ``dec_data`` zero.

Walk
~~~~

Because ``K`` is a multiple of 8, ``ND`` is 4, 12, 20 or 28 and every beat starts on
a column ``c0 = 8g + 4``. Beat ``g`` of a row carries columns ``c0`` to ``c0 + 7``,
and for ``g = 3`` columns 0 to 3 of the next row. The last beat is ``g = 3`` of row
``R - 1`` and carries 4 triples. A triple at row ``r`` and column ``c`` reads the
systematic value from the systematic entry of column ``c``, parity 1 from the parity
entry of column ``c``, and parity 2 from the parity entry of the column before it,
which is the entry that gave parity 1 to the triple before. The beat therefore reads
nine parity entries, columns ``c0 - 1`` to ``c0 + 7``, and slot ``(P(c) R + r) mod
16`` of a systematic word or pair ``(P(c) R + r) mod 8`` of a parity word. ``P(c) R
mod 16`` depends only on ``c[4:1]`` and ``R mod 16`` and is a 16-entry table.

A beat goes out when every entry it reads holds its current word and the output
register is free or being emptied (``dec_ready`` acts on that decision directly). One
cycle later the beat retires every systematic entry whose slot was 15 and every
parity entry whose pair was 7 and whose parity-2 use was in the beat. The parity
entry of column ``c0 + 7`` is retired by the following beat. No entry read by one
beat is retired by the beat before, so the one-cycle delay costs nothing.

Zeros are applied at the output. Filler triples (``n < F``, only in the first 8
beats) have their systematic and parity 1 values forced to zero. Parity words are
marked when their fetch is issued: a word whose first position is at or beyond
``NCB`` is marked zero and not fetched at all, and the one word that holds ``NCB``
is marked partial, so that its slots from ``NCB mod 16`` up read as zero.

Column cache
~~~~~~~~~~~~

Each of the 64 entries (systematic and parity, one per column) holds one current
word, 64 registers of 64 bits in all. The words on their way into the entries wait in
a staging buffer of 32 words, eight slots for each issue port, which any lane can fill
(see Word fetch). A response reaches its port's slots through one 64-bit lane select
per port, four selects in all, and the slot's own clock gate picks the slot. The
response tag names the slot: ``rd_req_tag[4:3]`` is the port, bits 2:0 the slot
within it, and bits 6:5 are 0.

Words move from the staging buffer into the entries over four move buses, one per
issue port, so bus ``p`` serves the 16 entries of the columns ``c`` with ``c mod 4 =
p``. Each bus moves the words of its eight slots in the order in which the slots were
taken. Because a port takes its entries strictly in order of first use, this is also
the order in which the entries' old words are retired, so the head of the order is
always the word that the beats need next. At every edge each bus moves its head once
the head's word has arrived and its entry is empty or is retired at that edge, loads
the word into the entry's current register and frees the slot. A move can therefore
happen at the edge after the response at the earliest, and at the edge that retires
the entry's old word. The head slot and its word come from registers, so only the test
of the entry is left behind the retire flags, which are themselves registered per
entry. At the first placement of the top, choosing the lowest-numbered movable slot in
the same cycle gave a path of 13 ns. Each word
register has its own clock gate (``clock_gate``, ``test_mode`` on the test pin) and
loads from its one bus, so the registers have no enable or input multiplexers. The
same holds for the staging words and the other registers that load only now and then:
the descriptor and the sizes derived from it, the retire flags, the walker's row
masks, both stages of each issue port and the lane queue registers.

An entry has at most one word on its way. It is marked busy when the walker takes it
and stays busy until its word is in the current register, and the walker does not
take a busy entry. Parity words marked zero take no slot. Their entry is marked zero
at the first edge at which it is free, and its register keeps its old contents,
which the zero mark hides.

The beat assembly does not select whole words. Each column first picks, from its own
current words, the systematic value and the parity pair of the row it is read on
(the next row for columns 0 to 3 in the beat that crosses the row end), and each of
the nine beat positions then selects among the values of its four possible columns.

A slot is allocated when its request enters a lane queue and is held until the word
moves, which can be several rows later. A port takes the lowest free one of its eight
slots, whatever the lane. Because the issue ports are in order, a port's request can
wait for a slot held by a word that only moves after a beat that needs the waiting
request, and the read-out then stops. With one slot for each lane and port this hung
the read-outs of the reset tests. The specification's read-out section gives the
argument why slots taken in first-use order always empty in time. We have no proof
of it. The evidence is the testbench, whose read-outs (with random ``dec_ready``, the
code block sizes of its tests and every LTE size in the extra bench) all finish, and
which fails a read-out that does not.

A port takes at most one word a cycle, and the fetch offers each port's reads to one
lane a cycle (see Word fetch), so words that the lanes answer on time never meet. A
lane that holds a read back behind a pass write, a clear or its turn with a pass read
answers late, and its word can then meet another lane's word for the same port. The
port takes the word of the lower-numbered lane. The other word is dropped and its slot
is marked lost. Each slot keeps the 14-bit word address of its read (the lane in bits
1:0), and the port sends the read of its lowest lost slot again, with the same tag,
ahead of its next new word. The slot keeps its place in the move order. A lost word
costs one more round trip, and it happens only while the lanes combine or clear beside
a read-out. The main bench's ``inflight``, ``random`` and reset sweeps and the extra
bench's ``readout_pressure`` and ``readout_rows`` send reads again this way and pass.

Word fetch
~~~~~~~~~~

A row walker runs ahead of the beats. For each row it marks the entries whose word
starts on that row: systematic entries where ``(P(c) R + r) mod 16`` is 0, parity
entries where it is 0 modulo 8, and each entry on its first row, which is row 0, or
row 1 for the columns below ``ND`` (below ``ND - 1`` for parity). It holds the marks
of two rows, so that an entry that waits does not hold up the row after it, and moves
on when the older row is fully issued. An entry is taken only when it is not busy; an
entry marked in both rows is taken from the older row first.

Four issue ports, one per column modulo 4, each take one entry a cycle, strictly in
order of first use (row, then column). A port waits at an entry that still has a word
on its way rather than skipping it (see the read-out section of the specification). A
port holds up to two taken entries ahead of its address stage, so that taking never
waits on the stages behind it. Each port computes ``u = P(c) R + r`` from a table of multiples of
``R`` in one stage and the word address in the next (``BASE + (u >> 4)`` for
systematic words, ``BASE + 2R + (u >> 3)`` for parity words, modulo 16,384). The
request then enters a two-deep queue of the lane ``A[1:0]`` with the lane-local
address ``A[13:2]``, once one of the eight staging slots of its port is free. A
lane queue takes one request a cycle, the ports being served in rotating order. The
queue head drives ``rd_req_addr`` and ``rd_req_tag`` from flops. ``rd_req_valid`` is
a flop too, and it is set only for a lane whose head is the one offered for its port
in that cycle: the lanes are tried in a rotating order, and a lane whose head is for a
port already offered waits a cycle. An unhindered lane answers a fixed time after it
takes a read, so the reads of a port land one a cycle. This is the port's landing
reservation. A request can be taken by its lane
at the third edge after its entry is taken, and with a lane that answers 4 cycles
after it takes a request, the word is in the staging buffer at the eighth edge and in
the current register at the ninth if the entry is free by then.

Bandwidth
~~~~~~~~~

A code block needs about ``32 (R/16 + 1)`` systematic and ``32 (R/8 + 1)`` parity
words. At ``K`` = 5,184 that is 354 and 676 words for 649 beats, 1.59 words a beat,
against 4 lane ports of one request a cycle and 4 move buses of one word a cycle.
With two move buses (even and odd columns) and the same 32 staging words, the
read-out takes 870 cycles. At the start every entry needs its first word, and when ``R`` is a
multiple of 16 all of them sit in one lane.

When ``R`` is a multiple of 32, all 32 parity words of a row sit in one lane. With two
slots for each lane and port they were fetched through that lane's 8 slots, about 8
words per round trip of the lane, which held ``K`` = 2,016 (``R`` = 64) to 506
cycles. With the slots shared by the lanes, such a row can fill all 32 slots from the
one lane, and the lane's read port of one word a cycle becomes the limit.

The figures below are from the testbench's read-outs behind the lane RTL, with
``dec_ready`` held high (``readout_cycles`` and ``readout_k2016_cycles`` of the main
bench, RTL of commit 56b8ae6). The cycle count runs from the edge that accepts the
request to the edge that takes the last beat. Every LTE size is read out in the extra
bench (``runs/readout_sizes.rst``). A sweep of the lane latency has not been run.

.. list-table::
   :header-rows: 1

   * - code block
     - beats
     - cycles
   * - ``K`` = 5,184, ``R`` = 163
     - 649
     - 680
   * - ``K`` = 2,016, ``R`` = 64
     - 253
     - 392

Sizes
-----

Cell counts are from yosys (``read_slang``, ``synth -flatten``, ``dfflibmap``,
``abc``) with the typical SG13G2 library, synthesized logic only.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - of which flops
     - clock gates
     - area (um2)
   * - ``apb_regs``
     - 3,043
     - 917
     - 128
     - 68,634
   * - ``cdc``
     - 440
     - 212
     - 0
     - 13,976

In ``apb_regs`` the byte clock gates save about 1,100 cells of write-enable
multiplexers, so most of what is left is the slot read multiplexer and the validity
check.

The read-out is counted in the flow's own synthesis of ``harq_top`` (hierarchy kept,
area-driven abc, RTL of commit 56b8ae6), buffers included and clock gates counted apart.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - of which flops
     - of which buffers
   * - ``readout``
     - 7,652
     - 283
     - 636
   * - ``readout_cache``
     - 13,568
     - 7,240
     - 647
   * - ``readout_fetch``
     - 5,629
     - 479
     - 505

Of the cache, 4,096 flops are the current words, 2,048 the staging words and 448 the
slots' word addresses, and the cache has 128 clock gates. The four move buses select
among 8 slots each, and so do the four selections of a lost slot's address. Each slot
keeps only bits 5:2 of its entry number, because its port gives bits 1:0, so the
lookup of the entry's state per slot covers 16 entries. With two slots for each lane
and port (RTL of commit 1481b1e, same synthesis) the cache came to 10,879 cells and the
fetch to 5,479. A cache with a current and a next word
per entry and one 4-way response bus per pair of entries took 27,585 cells.
