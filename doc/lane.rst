Lane partition
==============

A lane (``harq_lane``) owns four of the sixteen SRAM banks and applies the word
updates that the router sends it. Each update is rescaled at the input, waits in
a short queue, and is then merged into the pending-write window, which holds the
words that have a read-modify-write in flight and keeps a copy of recent words
afterwards. Every SRAM access of a combine goes through a fixed five-stage pass,
so an update captured at the lane's pin reaches the SRAM write registers five
cycles later when nothing is in its way. A clear engine and a read-out port
share the banks with the combine. The ports are those of the Interface page,
section Lane partition port, and this page adds what a testbench needs beyond
it.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - job
     - cells (``WINDOW_DEPTH`` 8)
   * - ``lane_in``
     - pin registers of the update port, rescale, slot unpacking, update queue
       (head register and three entries)
     - 2,141
   * - ``pending_window``
     - ``WINDOW_DEPTH`` entries, lookup and merge at the queue head, pass tokens,
       compute operands and combine step
     - 4,709
   * - ``bank_pipe`` (four)
     - SRAM input registers, the macro, read-data register
     - 948 each
   * - ``lane_ctrl``
     - clear engine, read-out port and queue, bank arbitration, ``st_idle``
     - 727

The counts come from a hierarchical synthesis and differ slightly from the flat
figure in the Size and timing section. They are those of the RTL before the
combine step moved into the window; the specification's unit table gives the
flow's counts of the present RTL (window 7,745, each bank pipeline 335).

Update path
-----------

The pin registers take ``upd_*`` in every cycle. An update is accepted at an
edge at which ``upd_valid`` and ``upd_ready`` are both high, and the queue takes
it from the pin registers at the next edge. In between, each of the eight LLRs
is rescaled with the update's own ``upd_shift`` as the Interface page gives
(round half away from zero, saturate to 7), and the soft values are spread over
the slots. Slot ``s`` takes the LLR whose index is the number of set bits of
``upd_slot_mask`` below ``s``, counted modulo 8. A mask with more than eight set
bits is outside the port's rules, and its ninth set slot then takes LLR 0 again.
Bits of ``upd_over_mask`` outside the slot mask are ignored.

The queue holds four updates: a head register, which the window reads, and three
entries behind it. ``upd_ready`` is registered and counts the queue, the pin
register and its own previous value, never the lookup of the current cycle.

.. list-table:: ``upd_ready`` for the next cycle
   :header-rows: 1

   * - condition
     - ``upd_ready``
   * - queue entries + (1 if the pin register holds an accepted update) + (1 if
       ``upd_ready`` is high now) <= 3
     - 1
   * - otherwise
     - 0

With one update taken by the window in every cycle the sum stays at 3, so the
port accepts an update in every cycle. ``upd_ready`` drops once the window has
stalled for a cycle with updates arriving.

Pending-write window
--------------------

An entry holds one lane-local word address and, for every soft value, a 4-bit
value and two flags.

.. list-table:: Entry contents
   :header-rows: 1

   * - field
     - meaning
   * - ``valid``, ``addr``
     - the entry holds word ``addr``; no two valid entries hold one word
   * - ``known[s]``
     - ``data[s]`` is the soft value as it stands after every update merged so far
   * - ``pend[s]``
     - ``data[s]`` is one add that still needs the stored value; the word's
       read is in flight
   * - neither
     - the stored value stands; ``data[s]`` is unused

An update to a soft value that is known is merged exactly (overwrite, or
saturating add on the known value). An add to a soft value that is neither known
nor pending needs the stored value and becomes pending. A second add to a
pending soft value cannot be merged, because saturating adds do not associate:
with +7 stored, adding -7 and then -7 gives -7, while merging the two adds first
gives -7 + 7 = 0. Such an update waits until the read has come back.

A pass is one trip through the bank pipeline (stages R, D, C and W, one cycle
each, below). One token per stage serves the whole lane, so at most three
entries are held by passes in R, D or C, and an entry is said to be open while
its pass is in R or D. Each update at the queue head is handled in its lookup
cycle (stage L) by the first matching row of this table.

.. list-table:: Lookup of the queue head (update to word ``A``)
   :header-rows: 1

   * - case
     - action
   * - a clear holds the queue
     - waits
   * - slot mask empty
     - taken, no effect
   * - no entry holds ``A``
     - takes the replacement entry (below), sets ``known`` for overwritten and
       ``pend`` for added soft values, starts a pass that reads if any soft value
       adds
   * - the entry of ``A`` is in C
     - waits one cycle
   * - an add meets a pending soft value
     - waits
   * - an add meets a soft value that is neither known nor pending, and the open
       pass of the entry does not read
     - waits until that pass has left C
   * - the entry of ``A`` is open
     - merges, no new pass
   * - otherwise (the entry holds a copy, no pass before W)
     - merges and starts a pass that reads if an add meets a soft value that is
       neither known nor pending

A pass that reads also waits while its bank is taken in the next cycle (see Bank
arbitration). After a pass that read, all sixteen soft values of the entry are
known, so the entry holds a valid copy of the word and later updates to it need
no read until the entry is replaced.

The replacement entry is the first entry at or after a rotating pointer that no
pass holds in R, D or C, and the pointer moves past it. Because at most three
entries are held, a ``WINDOW_DEPTH`` of 4 or more never makes an update wait for
an entry. After updates to ``WINDOW_DEPTH`` other words that were not held,
every earlier copy is gone. Entries are also dropped by a clear and by a reset.

For example, a retransmission sends word 21 as two adds, slots 0 to 7 and 8 to
15, in two consecutive cycles. The first misses, takes an entry and starts a
reading pass. The second finds the entry open with a reading pass and merges its
adds as pending. One read and one write serve both. Beat 1,945 of a new
transmission with rv 0 carries one update to word 20 that overwrites slots 2 to
5 and adds to slots 7 to 10. It makes slots 2 to 5 known and 7 to 10 pending,
and its pass reads, so the word's other slots keep their stored values.

Hit flags and the merge register
--------------------------------

The lookup does not compare addresses. When the head register is loaded, each
entry compares its address with the incoming update and registers a hit flag,
so the lookup in L starts from one-hot flags and selects the hit entry by
AND-OR. The merged entry (address, values, ``known`` and ``pend``) is not
written into the entry at the end of L. It goes to a merge register, which
writes the entry at the next edge. Every entry therefore loads from registers
alone (the merge register or the compute result), and its clock gate is enabled
by a register decode. In the cycle after L the entry register is stale, and
three bypasses stand in for it.

.. list-table:: Bypasses of the merge register
   :header-rows: 1

   * - reader
     - when
     - takes
   * - lookup of the next head
     - the head's word is the merge register's word (``merge_hit``)
     - ``data``, ``known`` and ``pend`` from the merge register
   * - hit flags of the head being loaded
     - the entry is the target of the head leaving now, or the merge register
       writes it now
     - a match against the address the entry will hold (the leaving head's, or
       the merge register's)
   * - compute stage C
     - the update merged into an open pass that was in D, so the pass is in C
       while the update is in the merge register (``merge_compute``)
     - ``data``, ``known`` and ``pend`` from the merge register

In the last case a reading pass writes its result back into the entry at the
same edge as the merge register, and the result wins. It already holds the
merged update, because C computed from the merge register. A pass that does not
read writes nothing back, and the merge register writes the entry as usual.
The entry under the merge register is always held by a pass in R, D or C, so it
is never chosen for replacement.

The stalls of the lookup table are unchanged, and so is every cycle in the
tables below: the lane behaves at its ports exactly as with the entry written at
the end of L. At commit c23c230 the workload run gives 10,813 cycles for the new
transmission and 10,816 for the retransmission, and ``make combine-latency``
gives 10 cycles, the figures of the RTL before the change. For example, word 21's second half (above) is looked up in the
cycle in which the first half is in the merge register, and takes the first
half's ``pend`` flags from there. A third update of word 21 two cycles behind the
first finds its pass in D, merges, and C takes it from the merge register.

We split the window this way because the routed lane missed setup at the slow
corner by 1.337 ns (the lane's ``slack`` row in ``signoff/pending``, and the
third pass of ``runs/lane_route.rst``). The path ran from the hit flags through
the lookup, out to the read arbiter in ``lane_ctrl`` and back into every
entry's clock-gate enable and next hit flag, 27 stages in one cycle, and the
entries' clock gates see the clock about 1.34 ns before the flops that launch
into them. Two other ways were weighed. Enabling the gates from registered
state and holding the entries' registers with a recirculation multiplexer
takes the gate penalty off, but keeps the path from the hit flags through the
arbiter into the entries' data inputs, which that run also showed failing
(the hit flags themselves missed by up to 0.316 ns). A lookup pipelined by a
full stage, with the SRAM read issued after it, adds a cycle to every combine
and leaves the block-level latency at 12 edges, the limit. The merge register
keeps latency and throughput as they were for about 120 flip-flops and
one clock gate.

The merge register loads whenever the queue head is valid, and its content
counts only where its entry select is set. A hit flag stays as it is while the
head waits. What is still in one cycle after this change is the path from the
hit flags through the lookup to the take decision and from there to the next
hit flags, the update queue's pop (its pointers and the head register's clock
gate in ``lane_in``), the pass tokens and the merge register, and the pass read
request to the bank's SRAM input registers. None of these passes through the
arbiter, and none of them reaches an entry.

Compute operands and the combine step
-------------------------------------

The combine step sits in the window, next to the entries that take its result.
C reads its bank's read-data register, which stays at the macro's pins, and the
result goes both into the entry and out to the bank's write registers. The
step's operands (``data``, ``known`` and ``pend`` of the pass's entry) are
copied into C's own registers at the edge at which the pass enters C, so no
entry select stands in front of the add. The copy takes the entry selected by
D's token, or the merge register when that register writes the same entry at
that edge. Nothing else can write the entry then: a new pass never starts on an
entry held in R, D or C, so no result is written into it. An update that merges
while the pass is in D reaches C through ``merge_compute``, as before.

The lookup forms its two conditions, a read is needed and an add meets a
pending soft value, once for every entry from the entry's registers and the
head, and the hit flags then pick one of them. With the flags one-hot or zero
this is the same as selecting the entry's masks first. The flags still select
the entry's value for the merge, which goes to the merge register only.

The step moved because the lane's routed sign-off run (run 11) missed setup
by 0.722 ns at the slow corner on two paths. In 76 of the 80 failing endpoints
the path ran from C's token through the entry select, out across the band to
the bank holding the add, and back into an entry's data input, a trip of about
800 um each way in one cycle. The other four went from the hit flags through
the 96-bit selection of the hit entry's masks (a fanout tree of 1.45 ns) to the
take decision, and on to the update queue's clock gates and the banks' input
gates. Ports, port timing, every stall and every cycle of the tables above are
unchanged: the same operands meet the same read data at the same edge.

Bank select copies and the update queue's gate enables
------------------------------------------------------

C selects its bank's read data in eight slices of 8 bits. Each slice has a
copy of C's bank register of its own (``g_bank_copy``), loaded from D's bank
at the same edge as ``c_bank``, so that no register drives more than 16 of the
select's inputs. ``c_bank`` itself stays for the bank write and the control.
The copies are marked ``keep``, since synthesis would otherwise merge equal
registers back into one. Lane run 18's sign-off report had four of its five
worst endpoints on this select: one register drove all 64 selects behind a
chain of five small buffers, 2.5 ns at sign-off.

An accepted update is written into the update queue's entry at the write
pointer whether it goes on to that entry or straight to the head register.
That entry is free whenever an update is accepted (``upd_ready`` reserves it),
and the write pointer moves only when the update stays in the entry, so a
write that is not kept is overwritten before it is read. The entries' clock
gates are then enabled by the accepted update and the write pointer alone,
without the window's pop. The head register's gate is enabled when the head is
free or popped and an update waits at the pins or in an entry; a load while the
head stays empty is harmless, since ``head_valid`` is low. Lane run 18's fifth
worst endpoint ran from the head register's slot mask through the lookup and
the pop into an entry gate, whose clock comes 1.24 ns before the head
register's.

Neither change moves a cycle at the lane's ports: the lane bench gives the same
cycle counts (10,813 and 10,816 for the workload), and the mutants of the lane
(30 of 30 and 20 of 20 caught) and coverage pass on this RTL.

Bank pipeline
-------------

The bank is ``addr[1:0]`` of the lane-local word address and the row is
``addr[11:2]``. Each bank has its own input registers, macro and read-data
register, and the window's combine step serves all four. Edges are counted from edge ``T``, at which the update is
accepted at the port.

.. list-table:: One update on an idle lane
   :header-rows: 1

   * - cycle after edge
     - stage
     - what happens
   * - ``T``
     - pin
     - pin registers hold the update, rescale and slot unpacking
   * - ``T+1``
     - L
     - head register holds it, lookup, merged entry to the merge register, pass
       start, SRAM read address chosen
   * - ``T+2``
     - R
     - read on the macro inputs (men, ren, row), read at edge ``T+3``; the merge
       register writes the entry at edge ``T+3``
   * - ``T+3``
     - D
     - macro output valid, taken by the read-data register at edge ``T+4``
   * - ``T+4``
     - C
     - combine in the window from the bank's read-data register and C's operand
       registers, result to the bank's write registers and, for a reading pass,
       back to the entry
   * - ``T+5``
     - W
     - write on the macro inputs, written at edge ``T+6``

The update reaches the SRAM write registers five edges after the pin register
took it and the macro stores it at the sixth (``T+6``). The specification's pipeline
table (Pipeline and latency) counts these edges from the LLR port. A pass that does
not read keeps the same timing.

The macro's clock-to-output is about 8.1 ns at the slow corner with derates, so
nothing but the read-data register is connected to ``dout``. That register takes
``dout`` in every cycle, which is safe because the macro output only changes after
a read. The combine step computes, for every soft value, the entry's value if it
is known, the saturating sum of the value read and the pending add if it is
pending, and otherwise the value read. A reading pass writes all sixteen soft
values and a pass without a read writes only the known ones (bit mask).

Bank arbitration
----------------

Every bank makes at most one access a cycle. The access for the next cycle is
chosen in this order.

.. list-table:: SRAM port priority
   :header-rows: 1

   * - priority
     - access
     - note
   * - 1
     - write of the pass in C
     - fixed when the pass started, never delayed
   * - 2
     - clear write
     - no pass is in flight during a clear
   * - 3
     - read-out read, or the read of a pass starting in L
     - they take turns, see below

Whether the head's bank is free for a pass read in the next cycle
(``read_free``) is decided from registers alone: no pass write of C falls on it
and the read-out does not take it. The window then takes the head if its update
needs no new read or the bank is free, so the arbiter's result never waits for
the lookup.

The read-out and the queue head take turns whenever the queue head is on the
read-out's bank, whether or not the head's update reads. In such a cycle the
read-out goes first if it did not go first at the previous turn, and a reading
pass of the head then waits. Otherwise the read-out waits. The first turn after
reset goes to the read-out. A read-out request waits behind a pass write on its
bank for as many cycles as such writes follow each other.

Clear engine
------------

A clear of ``clr_len`` words from ``clr_addr`` (modulo 4,096) applies after
every update accepted before it, and before every update accepted after it. An
update accepted in the same cycle as the clear is applied first. The engine
counts the updates ahead of the clear, lets them leave the queue, holds the
queue, waits for the passes to finish, drops every window entry and then writes
zeros to one row a cycle in all four banks, one word a bank, with the first and
last rows partial. ``clr_len`` 0 writes nothing.

With nothing ahead, a clear accepted at edge ``T`` writes its first row on the
macro inputs from edge ``T+3`` and needs one cycle for every row it touches. For
example 6 words from word 9 touch rows 2 and 3, are stored at edges ``T+4`` and
``T+5``, and ``st_idle`` is high again from edge ``T+5``. A read-out on a bank that
the clear writes in that cycle waits.

``clr_ready`` is low while a clear is held, and high every other cycle when the
engine is free, because it cannot see whether the cycle's request was accepted.

Read-out port
-------------

A request accepted at edge ``T`` goes to its bank in the cycle after ``T`` when
the bank is free, and ``rd_rsp_valid`` is high for the one cycle after edge
``T+4``, with ``rd_rsp_tag`` and ``rd_rsp_data``. Requests that wait (see Bank
arbitration) queue in three places and issue in order, so this lane returns
responses in request order. The port allows any order, and the sender must not
reuse a tag that is still out. ``rd_req_ready`` is registered with the same rule
as ``upd_ready`` over the three places (sum <= 2), so it stays high when every
request goes straight to its bank. A read sees every update whose write has been
stored in the macro before the read. ``rd_rsp_data`` and ``rd_rsp_tag`` hold
their last value between responses, and are zero after a reset.

Status
------

``st_idle`` is registered and is high when the pin registers, the update queue
and the pipeline hold no update and the clear engine is free. It does not count
read-outs. It falls at the edge after a transfer, so it may still be high in the
cycle right after the transferring edge. For one update accepted at edge ``T`` on
an idle lane, ``st_idle`` is low from edge ``T+1`` and high again from edge
``T+7``, one edge after the macro stored the word. A sender that has sent its
last update or clear at edge ``T`` must not take ``st_idle`` as final before the
cycle after edge ``T+1``.

Resets and test mode
--------------------

``rst_n`` comes from a flip-flop of the top and is synchronous to ``clk``.

.. list-table:: Reset timing (``rst_n`` low from edge ``F``, high from edge ``R``)
   :header-rows: 1

   * - edge
     - effect
   * - ``F+1``
     - the SRAM enables are gated by ``rst_n`` itself, so no macro access takes
       place from this edge on; the local reset register takes the low level
       and every other register with a reset clears just after it
   * - ``F+1`` to ``R+1``
     - ``upd_ready``, ``clr_ready``, ``rd_req_ready``, ``rd_rsp_valid`` and
       ``st_idle`` are low
   * - ``R+1``
     - the local reset register releases the lane
   * - ``R+2``
     - ``upd_ready``, ``clr_ready``, ``rd_req_ready`` and ``st_idle`` are high

A transfer at edge ``F+1`` is lost, as is every update, clear and read-out in
flight. The SRAM contents survive. A write on the macro inputs at edge ``F+1``
is dropped whole, so every word holds its value after the last pass that was
stored, which is the result of a prefix of its updates in order. The SRAM
address, data and mask registers have no reset. A window copy does not survive,
so the first update to a word after a reset reads it.

``test_mode`` holds the lane's reset inactive and opens every clock gate (the
update queue, the window entries and the SRAM input registers are clock-gated).
``scan_en`` and ``scan_in`` have no function yet and ``scan_out`` is low, because
the chains are stitched in the flow.

Throughput
----------

The lane takes one update a cycle as long as the queue head does not wait. On
the workload pattern (two halves of each word in consecutive cycles, consecutive
words in consecutive banks) a simulation took 400 updates in 400 cycles, both
for a retransmission (every word read) and for a new transmission (no read). A
second half that arrives three cycles after the first meets its entry in C and
costs one cycle.

Size and timing
---------------

Logic cells after ``synth -flatten``, ``dfflibmap`` and ``abc`` on the typical
library, without the four macros. No hold cells, clock buffers or repeaters are
included.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
     - flip-flops
     - clock gates
   * - 4
     - 9,606
     - 1,872
     - 12
   * - 8
     - 11,265
     - 2,312
     - 16
   * - 12
     - 13,189
     - 2,752
     - 20

Each entry costs about 450 cells. A depth of 12 comes nearest the estimate of
15,000 a lane. The RTL default is 8. The window is larger than its estimate
(4,709 against 3,500) and the four banks are smaller (3,791 against 7,600).

The merge register changed the count little. The flow's own synthesis
(``make lane-synth``, ``WINDOW_DEPTH`` 8, counted without the buffers that ABC
inserts, as on the Lane partition physical design page) gives these figures
before and after it.

.. list-table::
   :header-rows: 1

   * - RTL
     - logic cells
     - area
     - flip-flops
     - clock gates
   * - before the merge register (variant ``base``)
     - 15,323
     - 228,385 um2
     - 2,312
     - 16
   * - with the merge register (commit c23c230, variant ``win``)
     - 15,274
     - 233,236 um2
     - 2,430
     - 17

The 118 flip-flops of the merge register add 2.1% of area, and the one-hot
selection of the hit entry saves about as many cells as the merge register's
bypasses cost. At the frozen outline the utilization goes from 52.0% to 53.1%,
inside the 2 points that the floorplan check allows.

Before the merge register the longest path was the lookup in L: hit flags,
stall decision, bank grant in ``lane_ctrl`` and back, then the update queue, the
entries' clock-gate enables and the next hit flags. Routed, it missed setup by
1.337 ns (section Hit flags and the merge register). Both synthesized netlists
were timed in OpenSTA with the slow library, ``constraints/harq_lane_func.sdc``
(end-of-life derate, 0.3 ns uncertainty), ideal clocks and no wire load, so the
figures below are estimates. They count cells from the launching register,
buffers inserted by ABC included (logic cells alone in parentheses).

.. list-table:: Paths from the hit flags (slow corner, unplaced)
   :header-rows: 1

   * - path
     - before (``base``)
     - after (``win``, commit c23c230)
   * - hit flags to the next hit flags
     - 38 (28) cells, 4.88 ns, through ``lane_ctrl``
     - 22 (18) cells, 3.21 ns
   * - hit flags to the entries' clock-gate enables
     - 33 (24) cells, 4.46 ns
     - no path
   * - hit flags to the entries' registers
     - 33 (24) cells, 4.51 ns
     - no path
   * - hit flags to the update queue's clock gates
     - 35 (27) cells, 4.35 ns
     - 22 (18) cells, 2.99 ns

The entries' clock gates are now enabled by 9 cells (1.71 ns) from the compute
token. The early clock of the gates, 1.34 ns on the routed lane, is not in these
figures, and neither are the wires that the routed lane's loop had across the
band. Whether the lane now meets setup is known only once it has been placed
and routed again. The match of the next head against the entries is taken a
cycle early, in the cycle that loads the head register, to keep the comparators
off the lookup.

Model checks
------------

Two Murphi models were checked with rumur before the window RTL was written;
``model/murphi/run.sh`` runs them. Each model keeps only the smallest size at
which requests meet on one word, one bank and one queue place.

``lane_msgs.m`` has the lane's units as state machines that exchange messages:
the port requests, the update queue, the window, the clear engine, the bank's
command queue and its replies. A message that arrives where its state does not
expect it is an error (read data for an entry that did not read, a write-done
for an entry with no write, a clear-done outside a clear, a response for a tag
that is not out, an update at the window during a clear). Ghost state keeps
every word's sequence of reference values, and each write and read-out must
give a value of that sequence no older than the one before it, with the lane
holding the last value whenever it is idle.

``lane_pipe.m`` has one rule per clock cycle, with the queue, the window
entries, the pass tokens, the SRAM input registers, the macro output and the
read-data register as in the RTL, and only the stalls and turns of the tables
above. Updates carry mixed overwrite and add masks. Every soft value carries a
ghost count of the updates folded into it, every SRAM write is compared with the
sequential reference (saturating at -7 and +7 after each update), and the queue
head must not wait more than six cycles. It is checked with two window entries
and again with one, which forces replacement under load.

``lane_pipe.m`` also has the hit flags and the merge register of the RTL. The
flags are registered when the head is loaded, with the same bypass as the RTL,
and each lookup asserts that they agree with the window as the merge register
leaves it. The entry under the merge register is left undefined in the model
until the merge register writes it, so that a read of the stale entry by the
lookup, the compute stage or the hit flags is an error in itself.

.. list-table:: Results (``model/murphi/run.sh`` at commit 11f6f1b, rumur 2025.02.02, 2 threads)
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - ``lane_msgs``
     - 2 words of one soft value in one bank, update queue 2, bank queue 3,
       3 updates, 1 clear, 1 read-out
     - 5,402,308
     - 28 s
   * - ``lane_pipe``
     - 2 words of two soft values in one bank, 2 entries, queue 1, 3 updates
       of +7 or -7, 1 read-out, word 0 stored as +7 and -7
     - 4,413,490
     - 133 s
   * - ``lane_pipe`` with 1 entry
     - as above
     - 2,768,734
     - 74 s

Before the merge register the pipeline model had 4,309,680 and 2,690,752
states. ``lane_msgs`` does not see the window's timing and did not change.
No errors remain. What the models leave out:

* ``lane_msgs`` has no cycle timing and abstracts the window to one entry a
  word, with the merge rules of ``lane_pipe`` reduced to "wait while the word's
  read is out". Read-outs return in order because its bank queue is in order.
* ``lane_pipe`` has no clear and no rescale, a queue of one place instead of
  four, one bank, so that every access meets every other, values of +7 and -7
  only, and a read-out checked for order but not for its response timing.
* Neither model covers reset.

Findings and the rules they led to:

* Merging two adds to one soft value before the stored value is known gives a
  wrong value (the example above), so an add to a pending soft value waits.
* An update merged in its entry's compute cycle is overwritten by the compute
  result, so an update to an entry in C waits one cycle.
* An add that needs the stored value cannot join an open pass that does not
  read, so it waits until that pass has left C.
* Replacing an entry that a pass still holds loses that pass, so replacement
  skips entries held in R, D or C.
* The read of a new pass can fall on the cycle of another pass's write on the
  same bank, so pass writes come first and the read waits.
* Treating the R1 update (overwrite and add in one word) as a whole-word
  overwrite leaves its adds without a read, so masks are kept per soft value.
* A write-back that competes for the bank with later requests can find no room,
  so the write cycle of a pass is fixed when the pass starts.
* A clear that does not count the updates ahead of it, does not wait for their
  passes, or does not drop the window, or an update that overtakes a waiting
  clear, each leave a wrong value after the clear.
* Without the compute stage's bypass, an update that joins a pass in D is missed
  by that pass and then overwritten by its result (an add to slot 1 and an
  overwrite of slot 1 of one word, accepted two cycles apart on an idle lane:
  the word is left at the sum).
* Without the hit flags' bypass, the head loaded while the merge register holds
  its word's new entry misses it and takes a second entry for the same word
  (the same two updates).
* Without the lookup's bypass, the second of two back-to-back updates of a word
  that is not held merges into the stale entry and loses the first update's
  flags.

Cases for the testbench
-----------------------

Each finding above gives a case. Updates are in lane-local words, and "not held"
means that the window holds no copy of the word, which is the case after a
reset, after a clear, or after updates to ``WINDOW_DEPTH`` other words that were
not held.

.. list-table::
   :header-rows: 1

   * - case
     - port activity
     - expected
   * - add, add to one pending soft value
     - word not held with +7 stored in slot 0; adds of -7 to slot 0 accepted at
       edges ``T`` and ``T+1``, again with ``T+2`` and ``T+3``
     - slot 0 reads -7
   * - update in the compute cycle
     - word not held; an add to slot 1 at ``T`` and an overwrite of slot 0 at
       ``T+3``
     - both applied, the second pass stored at ``T+10``
   * - update joining a pass in D (merge register into C)
     - word not held; an add to slot 1 at ``T``, then an overwrite of slot 1 at
       ``T+2``; again with an add to slot 0 at ``T+2``; and on a held word
       (no read), overwrites of slots 1 and 2 at ``T`` and ``T+2``
     - slot 1 holds the overwrite (in the second form slots 0 and 1 each hold
       the stored value plus its add), one write stored at edge ``T+6``,
       ``st_idle`` high again from edge ``T+7``; in the third form both
       overwrites are stored by one write
   * - second update while the first is in the merge register
     - word not held; adds to slots 0 and 1 at ``T`` and ``T+1``; again with
       an add to slot 0 at ``T`` and an overwrite of slot 1 at ``T+1``
     - one read and one write serve both, each slot correct
   * - head loaded while the merge register holds its word
     - word ``W`` not held; updates of ``W`` at ``T`` and ``T+2``; again with
       ``W``, ``V``, ``W`` at ``T``, ``T+1`` and ``T+2`` (``V`` another word)
     - every slot of ``W`` correct, also after further adds to ``W`` in the
       following cycles (a second entry for ``W`` would merge them wrongly)
   * - add behind an overwrite-only pass
     - word not held; overwrite of slot 1 at ``T``, add to slot 0 at ``T+1``
     - slot 0 is the stored value plus the add
   * - replacement under load
     - ``WINDOW_DEPTH`` + 1 different words, one update each in consecutive
       cycles, then the first word again
     - every word correct
   * - pass read against a pass write
     - two words of one bank, both not held; adds at ``T`` and ``T+3``
     - the second read waits one cycle, both correct
   * - overwrite and add in one update (R1)
     - one update with slot mask 0x07BC and overwrite mask 0x003C on a stored
       word
     - slots 2 to 5 overwritten, 7 to 10 added, the others unchanged
   * - read-out and pass read on one bank
     - a read-out request and an add to a word that is not held, both on bank
       0, in the same cycle and in several cycles in a row
     - they alternate, every response correct
   * - update, then clear of the same word
     - add to word ``W`` at ``T``, clear of ``W`` at ``T``, ``T+1`` and ``T+5``
     - ``W`` reads 0
   * - clear, then update
     - clear of ``W`` at ``T``, add to ``W`` at ``T+1``
     - ``W`` holds the add on 0
   * - held copy across a clear
     - update ``W`` (copy held), clear ``W``, add to ``W``
     - the add applies to 0, not to the copy
   * - read-outs behind pass writes
     - read-out requests to bank 0 in every cycle while updates to bank 0 arrive
       in every cycle
     - every response arrives and every word is correct
