Interface
=========

Wentletrap-HARQ has four interfaces: the LLR stream from the demapper, the decoder
read-out, the APB4 register port and the test port. The LLR stream and the decoder
port run on ``clk``, the register port on ``pclk``. This page gives what is seen at
the ports and registers. The internal lane port, which the top level drives, is at
the end, because the lane partition is signed off on its own.

Conventions
-----------

A transfer on a valid/ready port takes place at a rising edge of its clock at which
both valid and ready are high. Valid never depends on ready. Once valid is raised it
is held, with its data unchanged, until the transfer. Ready may be raised and lowered
at any time. Every output of the block comes from a flip-flop.

An LLR is a 6-bit two's complement number, positive for a bit that is more likely 0.
A soft value is a 4-bit two's complement number in the range -7 to +7.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``llr_valid``
     - in
     - 1
     - ``clk``
     - LLR beat valid
   * - ``llr_ready``
     - out
     - 1
     - ``clk``
     - LLR beat accepted when high with ``llr_valid``
   * - ``llr_data``
     - in
     - 48
     - ``clk``
     - eight LLRs, LLR 0 in bits 5:0, LLR 7 in bits 47:42
   * - ``llr_first``
     - in
     - 1
     - ``clk``
     - first beat of a packet
   * - ``llr_last``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``llr_count``
     - in
     - 4
     - ``clk``
     - LLRs in a last beat, packed from LLR 0
   * - ``dec_req_valid``
     - in
     - 1
     - ``clk``
     - read-out request
   * - ``dec_req_ready``
     - out
     - 1
     - ``clk``
     - read-out request accepted
   * - ``dec_req_slot``
     - in
     - 3
     - ``clk``
     - descriptor slot to read out
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - read-out beat valid
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - decoder takes the beat
   * - ``dec_data``
     - out
     - 96
     - ``clk``
     - eight triples; triple ``t`` in bits ``12t+11:12t``
   * - ``dec_last``
     - out
     - 1
     - ``clk``
     - last beat of the code block
   * - ``dec_count``
     - out
     - 4
     - ``clk``
     - triples in the beat, 1 to 8 (0 on an invalid descriptor)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - write byte strobes
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - transfer complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer refused
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture; holds resets inactive and opens clock gates
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 selects the scan path
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Chains 0 to 2 are ``clk`` chains of the top level and chain 3 is its ``pclk`` chain.
Chain ``4 + i`` runs through lane ``u_lane<i>`` and then through a share of the top's
``clk`` flops, so that the seven ``clk`` chains are of one length. The chain lengths are
listed in the flow's scan report. Until the chains are stitched, ``scan_out`` is driven low.

LLR stream
----------

One packet carries the ``E`` LLRs of one code block in the order of the rate
matcher's output. Every beat carries eight LLRs except the last, which carries
``llr_count`` (1 to 8; 0 and values above 8 count as 8). ``llr_first`` marks the
first beat and ``llr_last`` the last; a one-beat packet has both.

Packets are bound to launched descriptor slots in launch order. Outside a packet,
``llr_ready`` is low while no launched slot is waiting, so a packet waits for its launch.
It also stays low until the block has worked out the positions of the packet's next
beat (for a first beat, about 11 ``clk`` cycles after the launch reaches the core for
most blocks, and longer for small ones), so that every LLR accepted at the port is
combined in its bank within 12 cycles when nothing contends. The clear of a new
transmission with ``E`` < ``NCB`` starts once its first beat has been accepted, and the
packet's LLRs wait for it; the clear counts as contention. A beat whose ``llr_first`` is low and that does not belong to a
packet in progress is accepted, once a launch is waiting, and discarded. After ``rst_n`` the block discards beats in this way until one has
``llr_first`` set, so the remainder of a packet that was cut by the reset is never
bound to a later slot.

A packet must carry exactly ``E`` LLRs.

* A packet that ends early (``llr_last`` before ``E`` LLRs, or a beat with
  ``llr_first`` while a packet is in progress) completes its slot with the error flag.
  Every LLR that arrived is combined. The positions that were not reached keep their
  previous contents (zero if the slot cleared its buffer first).
* A packet that runs long combines its first ``E`` LLRs, discards the rest up to and
  including the beat with ``llr_last``, and completes its slot with the error flag.

A slot whose error flag is set has an unusable buffer, which software must send again
as a new transmission.

Processing of a packet
----------------------

The descrambler runs the length-31 Gold sequence of TS 36.211 clause 7.2,
``c(n) = x1(n + 1600) + x2(n + 1600) mod 2``, with ``x1`` started at 1 and ``x2``
started at the slot's ``C_INIT``. A slot with ``FIRST`` set restarts the sequence at
its first LLR. A slot with ``FIRST`` clear is the next code block of the codeword, and
its first LLR takes ``c(E_0 + ... + E_(r-1))``, the sum of the ``E`` of the packets
since the last slot with ``FIRST`` set (TS 36.212 clause 5.1.5): each packet moves the
sequence by exactly its ``E``, whether it is short, cut or long. After a packet that
ends short or is cut, the next launch with ``FIRST`` clear waits one ``clk`` cycle for
each eight LLRs that did not come, while the sequence moves on. A launch with ``FIRST``
set loads its seed and does not wait. An LLR
whose sequence bit is 1 is negated, and -32 then becomes +31. ``rst_n`` sets ``x1`` and
``x2`` to zero, so a slot with ``FIRST`` clear that comes before any slot with ``FIRST`` set
negates no LLR. ``presetn`` alone keeps the sequence.

The address generator walks the circular buffer of TS 36.212 clause 5.1.4.1 for the
slot's ``K``, ``F``, ``NCB`` and ``RV``::

   D   = K + 4
   R   = ceil(D / 32)            rows of the sub-block interleaver
   Kpi = 32 R
   ND  = Kpi - D                 dummy positions
   k0  = R (2 ceil(NCB / (8 R)) RV + 2), reduced modulo NCB

Position ``j`` of the circular buffer (0 to ``NCB`` - 1) is null when it holds a dummy
position of any stream, or a filler position (the first ``F`` of ``D``) of the
systematic or first parity stream. The walk starts at ``k0``, skips null positions,
wraps from ``NCB`` - 1 to 0, and gives the ``E`` LLRs their positions in order. The
first pass over the buffer ends when the walk comes back to ``k0``.

Each LLR is rescaled to a soft value::

   s = SHIFT (0 to 3)
   m = (|x| + (2^(s-1) if s > 0 else 0)) >> s      rounded half away from zero
   v = sign(x) * min(m, 7)

and combined at its position. On a new transmission (``NEWTX`` set) an LLR in the
first pass overwrites the stored value and every later LLR adds to it. On a
retransmission every LLR adds. The addition saturates at -7 and +7 after each LLR,
in the packet's order. A new transmission with ``E`` < ``NCB`` first clears the
slot's whole buffer to zero, so that positions not received read as zero.

Position ``j`` of a slot is stored at word ``BASE + (j >> 4)`` (modulo 16,384), soft
value ``j & 15`` (bits ``4s+3:4s`` of the 64-bit word). The word address ``A`` selects
the lane (``A[1:0]``), the bank in the lane (``A[3:2]``) and the SRAM row
(``A[13:4]``). The buffer of a slot takes ``ceil(NCB / 16)`` words.

Decoder read-out
----------------

A request on ``dec_req_*`` names a slot. It is accepted when no read-out is in
progress, when the slot is not launched or its packet has been combined completely,
and when neither domain is in reset. After ``presetn``, the slot of a packet still
being combined counts as not launched, so a request for it is accepted and answered
with the one zero beat of its cleared descriptor. The slot's descriptor is then copied into the
core, and the block sends the slot's ``D = K + 4`` natural-order triples, eight a
beat, ``ceil(D / 8)`` beats. Each beat holds ``dec_count`` triples from triple 0 up;
the unused triples of the last beat are zero.

Triple ``n`` (0 to ``D`` - 1) is (systematic, parity 1, parity 2), in bits 3:0, 7:4
and 11:8 of its 12-bit field. With ``k = n + ND``, ``r = k >> 5``, ``c = k & 31``,
``P`` the 5-bit bit reversal, and ``k' = (k - 1) mod Kpi``::

   systematic at  j = P(c) R + r
   parity 1   at  j = Kpi + 2 (P(c) R + r)
   parity 2   at  j = Kpi + 2 (P(c') R + r') + 1,   r' = k' >> 5, c' = k' & 31

A value whose position is at or beyond ``NCB`` reads as zero, and so do the
systematic and parity 1 values of the filler positions (``n < F``).

A read-out request for a slot whose descriptor is not valid (see LAUNCH) is answered
with one beat with ``dec_count`` 0, ``dec_last`` set and ``dec_data`` zero.

With ``dec_ready`` held high the block sends a beat in most cycles; the read-out of a
code block with ``K`` = 5,184 takes at most 720 cycles from the request's acceptance
to its last beat. When ``R`` is a multiple of 8, every column changes word on the same
row and the words crowd into one or two lanes, so the read-out slows (``K`` = 2,016,
``R`` = 64: 253 beats in about 390 cycles). Small blocks take longer per beat still,
since every column fetches its own word (``K`` = 80: up to 31 cycles after the first of
its 11 beats, depending on the buffer's ``BASE`` and on the read-out before).

Registers
---------

Every APB transfer completes in its first access cycle (no wait states), except one
that starts while the APB logic is still held in reset by its synchronizer, up to three
``pclk`` cycles after ``presetn`` rises. That transfer is held with wait states
(``pready`` low) until the logic is out of reset and then completes normally. Reads of an
unmapped address return zero with ``pslverr``. Reads of ``CLEAR`` and ``LAUNCH`` return
zero without ``pslverr``. Writes of ``ID``, ``STATUS`` and unmapped addresses complete
with ``pslverr`` and change nothing. Writes honour ``pstrb`` byte by byte in the
descriptor registers. ``LAUNCH`` and ``CLEAR`` act when ``pstrb[0]`` is set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4852_0001
   * - 0x004
     - ``STATUS``
     - RO
     - [7:0] ``BUSY`` per slot, [15:8] ``DONE`` per slot, [23:16] ``ERROR`` per slot,
       [24] ``CORE_READY``, [25] ``READOUT`` (a read-out is in progress), [30:28]
       ``READOUT_SLOT``, the last slot read out while ``READOUT`` is 0 (0 after
       ``presetn``); bits 26, 27 and 31 read as zero
   * - 0x008
     - ``CLEAR``
     - W1C
     - [15:8] clear ``DONE``, [23:16] clear ``ERROR``
   * - 0x00C
     - ``LAUNCH``
     - WO
     - [2:0] slot to launch
   * - 0x100 + 0x20 s
     - ``CB_SIZE``
     - RW
     - [12:0] ``K``, [21:16] ``F``
   * - 0x104 + 0x20 s
     - ``E``
     - RW
     - [16:0] ``E``, LLRs in the packet
   * - 0x108 + 0x20 s
     - ``NCB``
     - RW
     - [14:0] ``NCB``, circular buffer length
   * - 0x10C + 0x20 s
     - ``CTRL``
     - RW
     - [1:0] ``RV``, [4] ``NEWTX``, [8] ``FIRST``, [13:12] ``SHIFT``
   * - 0x110 + 0x20 s
     - ``C_INIT``
     - RW
     - [30:0] scrambling sequence seed
   * - 0x114 + 0x20 s
     - ``BASE``
     - RW
     - [13:0] first word of the slot's buffer

Every register resets to zero except ``ID``. ``CORE_READY`` is 1 when the core is
out of reset and has reported itself idle since the last ``presetn``.

Writing slot ``s`` to ``LAUNCH`` sets ``BUSY[s]``, clears ``DONE[s]`` and
``ERROR[s]``, and queues the slot for the next packet. The write completes with
``pslverr`` and changes nothing when ``CORE_READY`` is 0, when the slot is busy or
being read out, or when the descriptor is not valid. A slot is being read out while
``READOUT`` is 1 with ``READOUT_SLOT`` naming it, from its descriptor fetch until
``READOUT`` clears, at most 13 ``clk`` cycles after the last beat (a ``STATUS`` read
that returns it clear completes at most 18 ``clk`` cycles after the last beat). When
the slot's packet has been combined completely, ``BUSY[s]`` clears and ``DONE[s]``
sets, with ``ERROR[s]`` for a short or long packet.

A descriptor is valid when 40 <= ``K`` <= 6,144, ``K`` is a multiple of 8, ``Kpi`` <=
``NCB`` <= 3 ``Kpi``, ``E`` >= 1, and ``F`` is below the larger step of the LTE code
block sizes next to ``K`` (3GPP TS 36.212, Table 5.1.3-3):

============================ ==============
``K``                        valid ``F``
============================ ==============
40 to 504                    0 to 7
512 to 1,016                 0 to 15
1,024 to 2,040               0 to 31
2,048 to 6,144               0 to 63
============================ ==============

Every LTE code block meets the rule on ``F``, because its filler bits are fewer than
the step between the two block sizes of its segmentation. Smaller buffers with more
filler bits (such as ``K`` = 40, ``F`` = 39, ``NCB`` = 64, which has five non-null
positions) are refused, because a beat that meets their wrap at ``NCB`` cannot reach its
banks within the combine latency.

A write to a descriptor register of a slot that is busy or being read out, or of any
slot while ``CORE_READY`` is 0, completes with ``pslverr`` and changes nothing.

Resets
------

``rst_n`` and ``presetn`` are asserted and released asynchronously at the ports. Each
is sampled by a synchronizer in each domain, so both its assertion and its release
act at clock edges. Both must stay low for at least 160 ns (eight ``pclk`` cycles)
with both clocks running. They may be asserted together or alone, at any time.
A port can still complete a transfer at up to the third ``clk`` edge after ``rst_n``
falls (``llr_*``, ``dec_req_*``), the fourth ``clk`` edge after ``presetn`` falls
(``dec_req_*``) and the second ``pclk`` edge after ``presetn`` falls (APB). An APB
transfer set up at up to the fourth ``pclk`` edge after ``rst_n`` falls may see the state
from before the reset.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - The core's pipelines, queues and pending-write windows clear. Writes in flight
       are lost, and the SRAM contents survive: a write that a macro samples at the
       second ``clk`` edge after ``rst_n`` falls is still made, and none after it. Every busy or queued slot ends with ``ERROR`` set and
       ``BUSY`` clear. A read-out in progress stops without ``dec_last``.
       ``llr_ready`` and ``dec_req_ready`` are low until the core is out of reset,
       and then beats are discarded until one with ``llr_first``. ``LAUNCH`` and
       descriptor writes complete with ``pslverr`` while ``CORE_READY`` is 0.
   * - ``presetn`` alone
     - Every register clears. A packet that the core has started is combined to its
       end with its copied descriptor, and a read-out in progress finishes; their
       completion is not reported. Launches that the core has not started are
       discarded. A first beat accepted up to the fourth ``clk`` edge after ``presetn``
       falls may still start the launch that the core holds; its packet is then
       combined and not reported. From the next edge such a launch is discarded, and
       the beat waits for a new launch. ``pready`` is low and ``dec_req_ready`` is low during the reset.
       After it, ``CORE_READY`` stays 0 until the core reports itself idle, so
       ``LAUNCH`` and descriptor writes complete with ``pslverr`` until then.
   * - both
     - Everything above; the block starts empty, with the SRAM contents kept.

In the cycle after a reset ends, the ports behave as after the reset: ``dec_req_ready``
rises for a waiting request once its descriptor has been fetched from the ``pclk``
registers (about 20 ``clk`` cycles after ``rst_n`` rises), ``llr_ready`` rises once a
slot has been launched, and an APB
transfer started in the first ``pclk`` cycle after ``presetn`` rises completes
normally after its wait states (see Registers).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two updates to one word or one soft value
     - Applied in the packet's order, each saturating.
   * - An update and a clear of one word
     - The clear of a slot's buffer finishes before the first update of its packet.
   * - Combining and reading out one slot
     - The read-out request waits until the slot's packet has been combined. A
       ``LAUNCH`` of a slot under read-out is refused with ``pslverr``.
   * - Combining slot A and reading out slot B whose buffers overlap
     - The order is free: each read-out value is the stored value before or after
       each update of that word.
   * - ``LAUNCH`` or a descriptor write to a busy slot
     - ``pslverr``, nothing changes.
   * - A transfer on any port during a reset of its domain
     - Not accepted: ``llr_ready``, ``dec_req_ready`` and ``pready`` are low.

Lane partition port
-------------------

Each lane ``u_lane0`` to ``u_lane3`` owns the words whose ``A[1:0]`` equals its
number. The top level drives it with lane-local word addresses (``A[13:2]``), and the
lane's bank is bits 1:0 of that address. Every lane input is captured by a flip-flop
next to its pin and every output comes from a flip-flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``: SRAM enables are blocked while it is low,
       and the other registers clear one cycle after it falls
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1 each
     - scan chain
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - 1 each
     - word update handshake
   * - ``upd_addr``
     - in
     - 12
     - lane-local word address
   * - ``upd_llr``
     - in
     - 48
     - up to eight descrambled LLRs in ascending slot order, packed from bits 5:0
   * - ``upd_slot_mask``
     - in
     - 16
     - soft values that the update writes
   * - ``upd_over_mask``
     - in
     - 16
     - soft values that the update overwrites, where the slot mask is set (other bits are
       ignored); the others add
   * - ``upd_shift``
     - in
     - 2
     - rescale shift of the update's packet
   * - ``clr_valid``, ``clr_ready``
     - in, out
     - 1 each
     - clear handshake
   * - ``clr_addr``
     - in
     - 12
     - first lane-local word to clear
   * - ``clr_len``
     - in
     - 10
     - number of lane-local words to clear, 1 to 1,023
   * - ``rd_req_valid``, ``rd_req_ready``
     - in, out
     - 1 each
     - word read handshake
   * - ``rd_req_addr``
     - in
     - 12
     - lane-local word address
   * - ``rd_req_tag``
     - in
     - 7
     - returned with the data
   * - ``rd_rsp_valid``
     - out
     - 1
     - read data valid, for one cycle; it cannot be refused
   * - ``rd_rsp_tag``
     - out
     - 7
     - tag of the request
   * - ``rd_rsp_data``
     - out
     - 64
     - the word, soft value ``s`` in bits ``4s+3:4s``
   * - ``st_idle``
     - out
     - 1
     - no update or clear is queued or in flight

The slot of the ``i``-th set bit of ``upd_slot_mask`` (counting from bit 0) takes
LLR ``i`` of ``upd_llr``. An update with an empty slot mask is accepted and changes
nothing. Updates and clears take effect in the order in which they are accepted: a
clear accepted after an update is applied after it, and an update accepted after a
clear waits for the clear to finish. A read request sees every update and clear that
finished before it was accepted; against one still in flight its order is free. Read
responses may return in any order; the tag tells them apart. The lane has no
quasi-static settings (there is no ``cfg_`` port), because the rescale shift travels
with each update.
