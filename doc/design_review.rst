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
       on one row, and a shared 16-word staging buffer stalls the read-out.
     - serious
     - A next-word register for every column entry was built and then replaced by a
       32-word staging buffer, two words for each lane and issue port, to meet the cell
       ceiling.
     - bench ``readout_rate`` (decoder always ready), which fails: ``K`` 2,016 reads out
       in 502 cycles for 253 beats against 318, and ``K`` 6,144 in 1,259 for 769. Open: the per-entry next-word registers (344 cycles for 253 beats) put the top over its cell ceiling, and the 32-word staging buffer that replaced them reads ``K`` 2,016 in 502 cycles. The staging buffer first hung for ``K`` = 592 and 976, which the issue ports' strict first-use order fixed; ``harq_extra_tb`` ``+test=readout_sizes`` now reads out every LTE size.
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
