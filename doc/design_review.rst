Design review
=============

The plan was reviewed against the statement of work before design work, by working
concrete cases through it. A second round of cases followed on the plan as fixed.
Each row below gives a case that broke the plan, the fix that the specification now
carries, and the bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument (see ``tb/README.rst``). Status is as of the commit that last
changed this table.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A new transmission with RV 0 ends its first pass inside word 20 at beat 1,945
       (slots 2 to 5 overwrite, slots 7 to 10 add). One pass flag per update either adds
       stale data or overwrites first-pass values.
     - serious
     - Per-slot overwrite mask on every lane update and window entry; the word is read
       when any slot adds; the first pass ends when the walk returns to ``k0``.
     - bench ``pass_boundary``; Murphi model ``lane_pipe.m`` (mixed masks). Passes.
   * - R2
     - The read-out cache reloads a word 3 to 4 beats before its use while a read takes
       6 cycles, so the read-out runs at about 5.3 triples a cycle.
     - serious
     - Reads issued ahead into per-column next-word registers; ``readout_cycles`` at
       most 720 for ``K`` = 5,184.
     - bench ``workload`` (``readout_cycles`` 687), ``readout`` (back-pressure, ``K`` 480,
       2,016 and 6,144). Passes.
   * - R3
     - A two-block codeword with ``E`` mod 8 not 0: the Gold generator steps 8 on a
       partial last beat and the next block's signs are wrong.
     - serious
     - The descrambler advances by ``llr_count`` on a partial beat.
     - bench ``codeword``. Passes.
   * - R4
     - A reset of one domain alone during a launch or status handshake leaves the
       crossing half reset, so a launch runs twice, is lost or carries a zero descriptor.
     - serious
     - Each reset clears the other domain's half of every crossing; either reset discards
       launches that have not started.
     - bench ``reset_launch`` and ``reset_done``. Pass.
   * - R5
     - ``presetn`` alone in mid-packet clears descriptor registers that the address
       generator reads directly.
     - serious
     - The descriptor is copied into ``clk`` registers at launch and at a read-out
       request; a write to a slot in use completes with ``pslverr``.
     - bench ``apb_reset``. Passes.
   * - R6
     - The strip west of ``u_lane0`` carried 470 to 610 wires on 625 tracks while the
       input side took part of it.
     - serious
     - Input side and APB in a column of their own west of ``u_lane0``; strip of about
       200 um (833 tracks) for about 530 wires.
     - the top's floorplan script reports the strip's tracks; top global route not run yet
   * - R7
     - An LLR of -32 with sequence bit 1 negates to -32 and is stored as -7.
     - minor
     - Negation saturates to +31.
     - bench ``packet_errors``. Passes.
   * - R8
     - ``rst_n`` just after a write edge resets SRAM control flops inside the macro's hold
       window.
     - minor
     - No reset on SRAM address, data and mask flops; SRAM enables blocked by a
       synchronously asserted reset (see S2 below).
     - bench ``reset_traffic`` (data written before ``rst_n`` is read out). Passes.
   * - R9
     - A new transmission that ends short leaves earlier contents that read out as
       received.
     - minor
     - A packet must carry exactly ``E`` LLRs; a short or long packet sets its slot's
       error flag, and the specification states the buffer's content.
     - bench ``packet_errors``. Passes.
   * - R10
     - SRAM figures were taken at the smallest slew; at 0.35 to 0.40 ns clock slew the
       derated clock-to-output is 8.08 ns and data hold 1.10 to 1.16 ns.
     - minor
     - Figures corrected; about 1,100 hold cells a lane budgeted.
     - flat timing of the routed top with the lane views of the signed lane (third
       pass): SRAM-input hold +0.150 ns (slow) and +0.066 ns (fast); the lane's own
       sign-off reads +0.164 ns (slow) on the SRAM inputs (``runs/top_route.rst``,
       ``runs/lane_route.rst``)
   * - R11
     - Unit counts left out repeaters, clock buffers and hold cells.
     - minor
     - Layout cells listed apart from synthesized ones.
     - cell counts in ``runs/``: the routed lane of record (run 5, ``base``) has 20,806
       cells and 310 antenna diodes without fill, against 16,606 synthesized cells as
       sign-off counts them; the routed top has 57,508 cells and 299 diodes without fill,
       against 37,359 synthesized logic cells (``runs/top_route.rst``)
   * - R12
     - Router to ``u_lane0`` and ``u_lane3`` to ``readout`` launch and capture on clocks
       that part for about 2.4 ns, up to 1.1 ns of hold.
     - minor
     - Those top flops are clocked from their lane's trunk branch.
     - flat timing of the routed top with the lane views of the signed lane (third
       pass): boundary hold +0.522 ns (slow) and +0.169 ns (fast)
       (``runs/top_route.rst``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Back-to-back packets with rescale shifts 0 and 2: a quasi-static shift on the lane
       changes before the first packet's last updates reach the lane.
     - serious
     - The 2-bit shift travels with every word update (``upd_shift``).
     - bench ``inflight`` (its last four pairs keep the first packet's updates in the
       strip queues while the second binds) and ``shift_inflight`` (36 pairs, packets cut
       by ``llr_first`` among them). Pass; both fail on a copy of the RTL that takes the
       shift from the router's register.
   * - S2
     - ``rst_n`` falling just before an edge clears the lane's control flops at skewed
       times, so unreset address and data flops can write a wrong row.
     - serious
     - The core reset is synchronized on assertion too; SRAM enables are blocked one
       cycle before the other core registers clear.
     - bench ``reset_traffic`` and ``reset_sram`` (``rst_n`` at eight phases against the
       edge with writes in flight; a pin monitor, built with ``-DHARQ_MONITORS``, holds every
       macro write to the bank pipeline's registered row, data and mask). Pass. The reset
       tree from the synchronizer is timed as recovery and removal by sign-off's slack
       check (lane: recovery slack 5.96 ns, run ``lane_eco``).
   * - S3
     - A reset of one domain clears flops that feed running logic in the other domain
       asynchronously, so a state machine can see half an event.
     - serious
     - In the domain that keeps running, the other reset is synchronized on assertion
       and release and clears its half of each crossing synchronously.
     - bench ``reset_launch``, ``reset_done`` and ``reset_cross`` (``presetn`` alone at 66
       points around a running packet and an inflight launch, ``rst_n`` alone at 24 phases of
       four APB transfers); sign-off's crossings check. Pass.
   * - S4
     - With ``R`` a multiple of 8 (``K`` = 2,016, ``R`` = 64) every column changes word
       on one row, and a shared 16-word staging buffer stalls the read-out. Held from its
       first beat to 720 cycles per 649 beats, the ratio of the specification's limit,
       155 of the 188 LTE sizes are over: every size below ``K`` = 1,024 and 64 from
       1,024 up, worst ``K`` = 40 at 5.83 cycles a beat, ``K`` = 2,016 at 1.87 and
       ``K`` = 6,144 at 1.60.
     - serious
     - A next-word register for every column entry was built and then replaced by a
       32-word staging buffer, two words for each lane and issue port, to bring the top
       back under its size check. Two further changes were estimated with cycle models and
       neither is built in this pass. Permuting words to lanes by a sum of address fields
       fails 180 sizes and puts two updates of one beat into one lane at the wrap (V1).
       Staging shared by the lanes of each issue port costs about 1,000 cells and is
       estimated at 99 sizes over, 11 of them from ``K`` = 1,024 up (V2).
     - bench ``readout_rate_all`` (every LTE size, ``dec_ready`` high, bench of commit
       738c60c on the RTL of commit 1bfcc99, ``runs/readout_sizes.rst``), which fails;
       ``K`` = 5,184 passes with 671 cycles after its first beat. ``readout_rate`` (ten
       sizes) fails too. Open, row ``readout_rate`` of ``signoff/pending``. The staging
       buffer first hung for ``K`` = 592 and 976, which the issue ports' strict first-use
       order fixed, and ``readout_sizes`` reads out every LTE size with the model's data.
   * - S5
     - After ``rst_n`` in mid-packet, the rest of the packet is bound to the next
       launch, and packets and launches stay one apart.
     - serious
     - ``llr_first`` marks a packet's first beat; after ``rst_n`` beats are discarded
       until one has it.
     - bench ``reset_traffic`` and ``reset_stream`` (three packets of ``E`` 12,000,
       ``rst_n`` after beat 1,000 while the demapper carries on with packet 0). Pass.
   * - S6
     - ``presetn`` alone while a packet runs: the old packet's completion is taken for a
       new launch of the same slot. ``rst_n`` alone: a started packet never completes and
       its slot stays locked.
     - serious
     - After ``presetn``, launches and slot writes are refused until the core reports
       idle; ``rst_n`` alone ends every busy slot with its error flag.
     - bench ``apb_reset``, ``reset_traffic``, ``reset_launch`` and ``reset_slots`` (slot 0
       relaunched at 34 points around its packet's end after ``presetn``; ``rst_n`` with three
       to six busy slots). Pass.

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - ``presetn`` alone at the edge where a launch reaches the input side: the launch
       was withdrawn after ``llr_ready`` had opened, the first beat was taken unbound, and
       later launches paired with the wrong packets.
     - serious
     - A launch counts as started once its first beat is taken; the crossing withdraws
       only unclaimed launches.
     - bench ``reset_launch``. Passes.
   * - L2
     - A FIRST-clear packet right after ``rst_n`` continued a sequence that the
       specification did not define; RTL, bench and model disagreed.
     - minor
     - ``rst_n`` clears both sequence registers; ``presetn`` alone keeps them.
     - bench ``codeword`` and ``random`` (seeds 1 to 30). Pass.
   * - L3
     - The lane's routed sign-off run (run 5, ``base``) misses setup by 1.337 ns at the
       slow corner on the window's hit-flag loop. The path runs from the hit flags through
       the lookup and the read arbiter in ``lane_ctrl`` back into the entries' clock-gate
       enables, 27 stages in one cycle, and those gates see the clock about 1.34 ns before
       their launching flops (``runs/lane_route.rst``, third pass).
     - serious
     - A merge register between the lookup and the window entries, with bypasses into
       the next lookup, the next hit flags and the compute stage, one-hot selection of the
       hit entry, and ``read_free`` made from ``lane_ctrl``'s registers (specification in
       commit 87a90f4, RTL in commit c23c230). Ports, port timing, latency and throughput
       are unchanged. Unplaced, the loop from the hit flags to the next hit flags goes from
       38 to 22 cells, and no path is left from the hit flags into the entries.
     - Murphi pipeline model ``lane_pipe.m`` with the merge register (commit 11f6f1b):
       4,413,490 states, no error. Lane bench ``merge`` (commit 5b41348), with the same
       port log edge for edge before and after c23c230. Lane mutants on c23c230: 30 of 30
       and 20 of 20. The routed figure stays open until the lane is placed and routed
       again (row ``harq_lane:slack`` of ``signoff/pending``).
   * - L4
     - The top's mutant run on commit c23c230 leaves one survivor over all modules,
       ``dummies`` in ``cb_addr_gen`` never reset (``rtl/cb_addr_gen.v`` line 118).
     - minor
     - None in the RTL, because the register's reset value is never read. The run source
       leaves its idle state only at ``walk_start``, which loads ``dummies`` at the same
       edge. A k-induction proof with SymbiYosys on ``cb_addr_gen`` alone, run outside the
       repository and not kept, shows that outside the idle state ``dummies`` equals a
       copy of it without reset (two steps), and it fails once the copy's load is changed.
       The mutant stays listed as a survivor in ``tb/README.rst``.
     - bench ``reset_traffic`` (commit ab96549): ``rst_n`` in the set-up, the armed wait
       and the middle of a walk, then a block with another ``ND``. It passes on the mutant
       and fails on a copy of ``cb_addr_gen`` whose ``dummies`` keeps a stale count. Top
       mutants 29 of 30 and 16 of 20.
   * - L5
     - The lane's routed sign-off run of record (run 11) misses setup by 0.722 ns at the
       slow corner on 80 endpoints. In 76 the path runs from the compute stage's token
       through the entry select, across the band to the add in the bank and back into a
       window entry in one cycle; in the other four the hit flags fan out to a 96-bit
       select of the hit entry's masks ahead of the take decision
       (``runs/lane_route.rst``, run 14).
     - serious
     - The combine step moved into the window, where it reads the bank's read-data
       register and writes the entry and the bank's write registers; the compute
       operands are copied into registers as the pass enters C, with the merge register
       taking the entry's place when it writes that entry at the same edge; the lookup's
       two conditions are formed per entry and selected by the hit flags (commit
       8c1383b). No cycle at any port changes, so the pipeline models stand.
     - Lane bench 15 of 15 with the workload's 10,813 and 10,816 cycles as before, and
       ``known_add`` (commit 78fa7b4), which checks a pass's SRAM reads against the rule
       and killed the first draw's survivor; lane mutants 30 of 30 and 20 of 20; combine
       latency 10 cycles. Routed, run 18 misses setup by 0.549 ns at 18 endpoints (row
       ``harq_lane:slack``), and the lane starts at 49.4% of its frozen outline (row
       ``lane_floorplan:utilization``).
   * - L6
     - The lane's recorded sign-off run (run 18) misses setup by 0.549 ns at the slow
       corner on 18 endpoints: C's bank register drives all 64 selects of the read data
       behind five small buffers (2.5 ns) into the add and the banks' write registers, and
       the head register's slot mask runs through the lookup and the pop into the update
       queue's entry gates, whose clock comes 1.24 ns early (``runs/lane_route.rst``,
       run 18).
     - serious
     - The select takes its bank from eight kept copies of C's bank register, one per
       8-bit slice; the queue's entry gates are enabled by the accepted update at the
       write pointer, the head register's gate one cell behind the pop (commit c6152de).
       No cycle at any port changes. The flow reads wire figures fitted to sign-off's
       extraction in every stage (same commit).
     - Lane bench 15 of 15 (workload 10,813 and 10,816 cycles), lane mutants 30 of 30
       and 20 of 20, coverage; routed as run 20 and its ECO ``eco20``, the lane's
       recorded sign-off run is SIGNOFF PASS with setup +0.295 ns and hold +0.073 ns
       (``runs/lane_route.rst``, run 20).
   * - L7
     - Flat timing of the top's record (twelfth pass) puts the clock's insertion delay at
       up to 5.483 ns at the slow corner, against 5.1 ns, and its skew at 0.760 ns,
       against 0.7. The trunk has 16 ``sg13g2_buf_8`` stages from the pin to each lane, and
       the read-out's ungated registers come 0.5 ns before its gated words.
     - serious
     - Seven ``sg13g2_buf_16`` trunk stages at most 1,400 um apart, each locked on the
       trunk's row clear of the TopMetal1 via stacks; one stage more on the east tap and
       the gate taps on the lane-branch twins (commits c76ce58 and the orientation fix
       after it, ``doc/top_physical.rst``, Clock trunk). The top was built again from
       synthesis.
     - ``make clock-flat`` on the fourteenth pass ``eco13c`` and lane ``eco20`` with the
       parasitics of their records (flow of commit c9b05e5): 4.108 ns and 0.703 ns at the
       slow corner, the skew 3 ps over (the thirteenth pass read 4.107 ns and 0.668 ns);
       the top's recorded sign-off run is SIGNOFF PASS (``runs/input_repair.rst``). The
       trunk report finds 48 faults. On the fifteenth pass (``eco15c``, flow of commit
       f46a97f), with a ``sg13g2_buf_16`` under each lane's clock pin, the same check
       reads 4.199 ns and 0.664 ns at the slow corner and passes
       (``runs/wrap_latency.rst``); the trunk report finds 55 faults. On the seventeenth
       pass (``eco17c``, flow of commit f25ad25), with each drop drawn on the trunk rule,
       the same check reads 4.149 ns and 0.637 ns and passes, and the trunk report finds
       34 faults, none on the drops, open as the row ``trunk_report``
       (``runs/second_pass.rst``).

Read-out rate change
--------------------

Two changes to the read-out's word fetch were worked out against the rate miss of S4 and
reviewed by cases in the same way. V2 is built and measured, and V1 is not. The cycle
figures of V1 are estimates from cycle models of the fetch: the model of
``scripts/readout_table.py``, which lay within 4 cycles of the bench at every size with
two slots for each lane and port, and within 8 of the built V2 (``runs/readout_sizes.rst``),
and the review's own model, which gave 152 sizes over against the bench's 155. A size is over
when it takes more than 720 cycles per 649 beats after its first beat, as in S4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Words permuted to lanes inside each group of 16 by ``lane = (A[1:0] + A[3:2] +
       A[5:4]) mod 4``. It fails 180 sizes, and ``K`` = 5,184 takes 841 cycles after its
       first beat against 720. At the wrap a beat can also carry two words of one lane:
       with ``K`` = 5,184, ``NCB`` = 978 words and ``BASE`` = 15, the beat that crosses
       the wrap carries words 992 and 15, both in lane 2. As built these two words always
       lie in two lanes, because their offset (977) is odd.
     - serious
     - Not built. Note that the wrap alone would lose nothing in this RTL, since the
       address generator ends a sub-beat at the wrap and the router takes the two words
       of a sub-beat as neighbours, which the sum never puts in one lane. With the built
       staging of V2 the same mapping gives 107 sizes over and 663 cycles at ``K`` =
       5,184 by the model of ``scripts/readout_change.py``, and no other permutation
       tried clears a size (``runs/readout_sizes.rst``, Model studies after the shared
       staging).
     - cycle model, columns ``sum row`` and ``sum model`` of ``runs/readout_sizes.rst``,
       and ``scripts/readout_change.py`` at commit 25c432e
   * - V2
     - Staging shared by the lanes of each issue port (eight slots a port that any lane
       can fill) was costed with a 64-bit 4-to-1 select in front of each of the 32 slots,
       about 6,000 cells, which the top's size check does not allow. A port takes at most
       one word a cycle, so one select per port in front of its eight slots does the same
       work if only one lane lands a word for a port in a cycle. With slot enables, wider
       tags and a landing reservation per port that comes to about 1,000 cells. The
       reservation alone does not hold in the RTL: a lane answers late when a pass or a
       clear on its bank holds the read back (the lane page, Bank arbitration), so two
       lanes can still land a word for one port in one cycle while the lanes combine
       beside a read-out.
     - serious
     - Built (RTL of commit 56b8ae6): eight slots a port, one lane select per port, tags
       naming port and slot, and a reservation that offers each port's reads to one lane
       a cycle. A late word that meets another lane's word is dropped and read again from
       the 14-bit word address kept with its slot. 101 sizes are over the bound, 12 of
       them from ``K`` = 1,024 up (155 and 64 before). After the first beat ``K`` = 2,016
       takes 363 cycles, 5,184 664 and 6,144 788 against 853. The top comes to 40,219
       logic cells in synthesis (37,664 before), and sign-off's size check counts 40,215
       against 42,000. ``synth_cells``, with ABC's buffers, goes from 40,551 to 43,292,
       which is 1,292 over 42,000. About 990 logic cells of the change are the kept
       addresses and their selection, and without them it would be about 1,560.
     - bench ``readout_rate_all`` (seed 1, RTL of commit 56b8ae6,
       ``runs/readout_sizes.rst``), which fails on the 101 sizes; top bench 16 of 16
       (``readout_cycles`` 680, workload 10,813 and 10,816); the extra bench's ten
       listed runs pass, and reads are sent again in ``readout_pressure``,
       ``readout_rows``, ``inflight``, ``random`` and the reset sweeps; top mutants 29 of
       30 and 16 of 20, no survivor in the new logic; coverage passes
   * - V3
     - The cause given for ``R`` a multiple of 8, all 32 parity words of a row in one
       lane, holds only when ``R`` is a multiple of 32 (``K`` = 992, 1,008, 2,016). At
       ``K`` = 1,248 and 1,760 the 32 parity words that change on row 8 fall 8 to a lane
       and 2 to each lane and port, and at ``K`` = 1,504 16 to each of two lanes. These
       sizes still take 1.63, 1.60 and 1.81 cycles a beat.
     - minor
     - The specification's read-out section gives the lane spread per ``R``. The gain of
       a change is read at ``K`` = 1,248, 1,504 and 1,760, not at ``K`` = 2,016 alone.
     - column ``lane row`` of ``runs/readout_sizes.rst`` (16 at ``K`` = 1,248 and 1,760,
       24 at 1,504, 64 at 2,016)
   * - V4
     - The bound counts cycles from the first beat, at 720 / 649 = 1.109 cycles a beat
       (7.2 triples a cycle, where the statement of work asks for eight a cycle).
       Start-up latency counts against it and the time before the first beat does not:
       holding the first beat until the words of the first four beats are in takes
       ``K`` = 5,184 from 670 to 648 cycles in the review's model while its last beat
       comes a cycle later. The counts of V1 and V2 mix start-up with the steady rate.
     - minor
     - None in this pass. The specification's limit counts from the request
       (``readout_cycles``, 688 for ``K`` = 5,184). A bound for every size, as a fixed
       latency plus a rate, is open with the rate miss.
     - bench ``readout_rate_all``, which prints the cycles from the request and after
       the first beat for every size
   * - V5
     - The variants were weighed against about 1,450 cells left under the size check,
       taken from 40,547 synthesized cells with ABC's buffers against 42,000 (1.5 times
       the 28,000 planned cells of the sign-off limits). The statement of work estimates
       the top at about 14,000 cells of its own.
     - minor
     - The specification's unit table now gives the synthesized count of every unit
       beside its first estimate. Sign-off's size check counts 37,659 cells, buffers and
       ties aside, so about 4,300 are left. The select per port of V2 fits, the select per
       slot does not.
     - sign-off's size check of the top's recorded run (synthesis of the RTL of commit
       9d6cddf, ``synth_cells`` 40,547 in ``runs/signoff.csv``)
   * - V6
     - A systematic word holds 16 rows of one column only when ``R`` is a multiple of 16.
       At ``K`` = 5,184 (``R`` = 163) systematic word 10 holds rows 160 to 162 of column 0
       and rows 0 to 12 of column 16, so two entries fetch copies of one word in large
       blocks too, not only in small ones.
     - minor
     - The specification's read-out section is corrected. The RTL fetches a word for each
       entry that uses it and needs no change.
     - bench ``readout_sizes`` (every LTE size, data against the model)
   * - V7
     - The fetch is described as a walker of the current and the next row. A model that
       ties those two rows to the beats gives ``K`` = 5,184 in 1,111 cycles, against 671
       measured, and matches the bench only when words up to three rows past the next
       beat's row are marked.
     - minor
     - The specification now says that the walker's two rows are not tied to the beats.
       It moves on once every entry marked on its older row has been taken, so its lead is
       set by the entries still waiting for a word and by the staging slots.
     - cycle model of ``scripts/readout_table.py``, which walks so and lies within 4
       cycles of the bench
