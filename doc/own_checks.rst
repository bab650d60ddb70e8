Project checks
==============

Four of the targets in the specification are not measured by the sign-off command, so
the project checks them with scripts of its own: no control output may be unknown after
reset, an LLR must be combined in its bank within 12 cycles of its acceptance, every
mode SDC must carry the end-of-life derate, the transition limits and the clock
uncertainty, and no pin on a clock path may have a transition over 0.4 ns. Each script
exits non-zero on a miss and also when it cannot run (a missing tool or file, a compile
error, a crash, a time-out or a result line it cannot read). The make targets of the
first three are in ``flow/own_checks.mk``, and their work files go to
``build/own_checks/``. The clock-path slew check reads the sign-off folders of both
levels, so it is one of the flat checks in ``flow/flat_checks.mk`` (:doc:`flat_checks`)
and works in ``build/flat_checks/clock_slew/``.

=================== ====================================== ============================
target              script                                 tools
=================== ====================================== ============================
``reset-xcheck``    ``scripts/reset_xcheck.sh``             Icarus Verilog 13
``combine-latency`` ``scripts/combine_latency.sh``          Icarus Verilog 13, Python 3
``sdc-check``       ``scripts/check_sdc.tcl``               tclsh, OpenSTA
``clock-path-slew`` ``scripts/clock_path_slew.tcl``         OpenROAD
=================== ====================================== ============================

Four-state reset check
----------------------

The testbench ``tb/reset_xcheck_tb.v`` simulates the RTL of ``harq_top`` and, on its
own, of ``harq_lane`` in Icarus Verilog, with the kit's behavioural SRAM model and its
model of the clock gate cell ``sg13g2_slgcp_1``. No register is initialized, so every
flop starts unknown. The inputs are held at idle values (valid and select inputs low,
``dec_ready`` high, ``test_mode`` and ``scan_en`` low). Each reset is held low for
160 ns, the minimum length given in the interface specification (Resets).

At the top level each run starts from the unknown state with both resets asserted
together. They are released together, or ``rst_n`` first, or ``presetn`` first, 333 ns
apart, with the ``pclk`` phase changed between runs since the clocks are asynchronous.
Each run then resets ``rst_n`` alone, ``presetn`` alone and both again, 3,000 ns apart. From
the first release on, every control output is sampled at every edge of ``clk`` and
``pclk``, and a single unknown or floating bit fails the run. The lane is reset
synchronously for 16 ``clk`` edges, which is what the top's synchronizer gives it for a
160 ns ``rst_n``, and then once more after 300 cycles.

The control outputs are the handshake, framing and status outputs. Data buses that the
interface specification makes meaningful only with their qualifier are left out.

===================== ======= ===========================================================
output                checked reason
===================== ======= ===========================================================
``llr_ready``         yes     LLR handshake
``dec_req_ready``     yes     read-out request handshake
``dec_valid``         yes     qualifies the read-out beat
``dec_last``          yes     framing of the beat, reset like ``dec_valid``
``dec_count``         yes     length of the beat, reset like ``dec_valid``
``pready``            yes     APB handshake, low during ``presetn``
``pslverr``           yes     APB response
``scan_out``          yes     test output, driven low until the chains are stitched
``dec_data``          no      meaningful only with ``dec_valid``
``prdata``            no      meaningful only in the completing cycle of a read
``upd_ready``         yes     lane update handshake
``clr_ready``         yes     lane clear handshake
``rd_req_ready``      yes     lane read handshake
``rd_rsp_valid``      yes     qualifies the read response, which cannot be refused
``st_idle``           yes     status that the top level reads in every cycle
``scan_out`` (lane)   yes     test output
``rd_rsp_tag``        no      meaningful only with ``rd_rsp_valid``
``rd_rsp_data``       no      meaningful only with ``rd_rsp_valid``
===================== ======= ===========================================================

Results of ``make reset-xcheck`` on the RTL of this checkout (Icarus Verilog 13.0):

============= ======================= ================================ =======
level         control outputs         known from                       result
============= ======================= ================================ =======
``harq_top``  8 (18 bits), 3 runs     ``clk`` edge 4 after assertion   PASS
``harq_lane`` 6 (6 bits), 1 run       ``clk`` edge 2 after assertion   PASS
============= ======================= ================================ =======

No control output was unknown at any edge after the first release, in any run.

Note that Icarus Verilog resolves an unknown condition of an ``if`` or ``case`` to one
branch, so an unknown that only reaches such a condition is not seen. The check runs on
RTL only. A four-state run on the netlist was not made.

Combine latency
---------------

The testbench ``tb/combine_latency_tb.sv`` drives ``harq_top`` from its ports. For each
packet it waits for ``CORE_READY``, writes a descriptor to one slot over APB, launches it
and, after a set number of cycles, sends the packet's beats with ``llr_valid`` held high
from the first beat to the last. A case can name one beat that is offered alone instead:
``llr_valid`` goes low once the beat before it is accepted and the beat is offered at the
100th edge after that one. The next packet starts only after the slot reports
``DONE``. Every packet is therefore alone on the block: no other packet, no clear (a new
transmission has ``E`` = ``NCB``), no read-out and ``dec_ready`` high. Nothing contends,
so every LLR of every beat is held to the limit. A beat that waits at the port for
``llr_ready`` is not late, because its time starts when the port accepts it.

The latency of an LLR counts ``clk`` edges from the edge that accepts its beat
(``llr_valid`` and ``llr_ready`` high, edge 0) to the edge at which the SRAM macro of its
lane and bank samples a write of its word (``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_BM`` and
``A_DIN`` of ``u_lane<i>.g_bank[<b>].u_bank.u_sram.u_macro``). An LLR is met by the first
write of its word after its beat was accepted that holds its combined soft value at its
position under the bit mask. The strobe alone is not enough, since a retransmission writes
back the whole word and a burst writes one word several times as its LLRs arrive. The
behavioural SRAM is zeroed before any traffic. The first two sets below never put two
packets in one word. The third does, and the script then starts each soft value from
what the packets before it left there. A walk that runs past ``NCB`` hits its soft values
again, so the target of an LLR is its soft value once every LLR of its beat is combined,
and the script picks each LLR so that its soft value takes a value that it has not held
before in the packet, its stored value included. No earlier write can then hold the
target, and a soft value that one beat hits twice is met by the write that holds both
updates. The script takes each LLR's word, position and value from the reference model
(circular-buffer walk, scrambling sequence, rescale and saturation).

For example, a new transmission with ``K`` = 40, ``F`` = 0, ``NCB`` = ``E`` = 192,
``RV`` 0, shift 0 and ``BASE`` = 512 sends its first beat 300 cycles after ``LAUNCH``. Its
eight LLRs go to positions 5, 6, 7, 9, 10, 11, 13 and 14 of word 512, and the macro
writes that word with all eight at edge 10. An address generator that sends them as
three partial updates, which the input side did before its sub-beat queue, writes the
word at edges 10, 15 and 19, and the check reports 19 cycles.

A case whose descriptor is outside the valid range (interface specification,
Registers) must be refused by ``LAUNCH`` with ``pslverr``. Its LLRs are listed all the
same, so that a launch that goes through is sent and timed, and the check then fails
on the launch as well as on any late LLR.

The default set has 660 packets:

* 40 single beats: 16 retransmissions of eight LLRs into each lane and bank at scattered
  rows, with ``K`` of 40, 512, 1,024 and 6,144, all four ``RV`` values and all four shifts,
  and four new transmissions cut short after one beat of eight, five or three LLRs. Each
  is sent once 100 cycles after ``LAUNCH`` and once as soon as the port takes it.
* 108 packets of ``K`` = 40, 48, 56, 64, 72, 104, 152, 200 and 512 (``F`` = 0), with
  ``NCB`` and ``RV`` of (3 ``Kpi``, 0), (2 ``Kpi``, 2) and (``Kpi``, 3). Each is a lone
  first beat and a burst of six beats at full rate (five for ``K`` = 40 with
  ``NCB`` = ``Kpi``, which has only 44 positions), sent 300 cycles after ``LAUNCH`` as a
  new transmission and as a retransmission.
* 512 packets in the smallest buffers, where the walk wraps at ``NCB``: ``K`` = 40, 48,
  64 and 104, ``F`` = 0 and 7, ``NCB`` of ``Kpi``, ``Kpi`` + 4, 2 ``Kpi`` - 3 and 3
  ``Kpi``, every ``RV``, each as a lone first beat and as a burst at full rate that runs
  through two wraps (at most 64 beats), as a new transmission with ``E`` of at least
  ``NCB`` and as a retransmission.

A second set, ``tests/cases/combine_latency_filler.txt``, has 72 packets in buffers where
a beat meets the wrap at ``NCB``. The first 32 have more filler bits than the valid range
allows (``K`` = 40, ``F`` = 39, ``NCB`` = 64 and 68 at ``RV`` 1 and 3, ``K`` = 64, ``F`` =
60, ``NCB`` = 96 at ``RV`` 2, and three more), as lone first beats and bursts of four,
and must be refused. The other 40 carry the largest valid ``F`` in the same buffers and
in two larger ones (``K`` = 512, ``F`` = 15 and ``K`` = 1,024, ``F`` = 31), as lone first
beats and bursts through two wraps.

A third set, ``tests/cases/combine_latency_second_pass.txt``, has 210 new transmissions
with ``E`` = ``NCB``, so no clear. After the last non-null position the walk starts again
at ``k0`` and adds to what the first pass wrote. The beat that holds the first LLR of this
second pass (beat n / 8 of the reference model's walk, n being the buffer's non-null
positions) can end the first pass in the same word, and that word then gets an overwrite
and an add from one beat. For example, with ``K`` = 1,024, ``F`` = 0, ``NCB`` = 3,168,
``RV`` 0 and ``BASE`` = 512, beat 385 carries LLRs 3,080 to 3,087. The first four go to
positions 14 and 15 of word 515 and 0 and 1 of word 516, and the other four start again
at ``k0`` in positions 3 to 6 of word 516. Each packet runs at full rate up to that beat
and ends one beat after it, or at it where ``E`` runs out. The beat follows the others at
full rate in half of the packets and is offered alone in the other half. ``F`` is 0 or the
largest valid ``F``, and ``NCB`` is 1, 2 or 3 ``Kpi``. Every packet starts at word 512.

The whole table of 17 sizes (``K`` = 40, 48, 64, 104, 200, 256, 504, 512, 520, 1,016,
1,024, 1,056, 2,040, 2,048, 3,072, 5,184 and 6,144), two ``F``, three ``NCB``, four ``RV``
and two timings is 816 packets and about 290,000 beats and takes about 7 minutes, so the
set runs a part of it, about 45,000 beats in 75 seconds. Every size keeps both ``F``, all
three ``NCB``, all four ``RV`` and both timings in some combination:

======================== ======== =======================================================
``K``                    packets  combinations
======================== ======== =======================================================
200, 256                 48 each  every ``F``, ``NCB``, ``RV`` and timing
512, 520, 1,024, 1,056   12 each  every ``NCB`` and ``RV``, with ``F`` and timing in turn
the other eleven         6 each   every ``NCB`` and timing, with ``RV`` and ``F`` in turn
======================== ======== =======================================================

Where a size offers a choice, ``F`` and ``RV`` are chosen so that the reference model puts
LLRs of both passes in one word of that beat (160 of the 210 packets). It never does for
``K`` = 504, 1,016 and 2,040, whose buffers have only four dummy positions a stream.
``make combine-latency`` runs all three sets.

The script prints, for each size, filler count, kind of packet and delay, the worst
latency, the packets over 12 cycles, and the worst of the beats that meet the wrap at
``NCB`` inside the beat and of those that start a second pass. A packet with a lone beat
is listed as paused. The beats that start the second pass of a new transmission are also
summed by timing. Then come a line for every packet over 12 cycles and every descriptor
outside the valid range that ``LAUNCH`` took, and a result line. The script fails on a
latency over 12 cycles, a missing write, a launch that should have been refused, and
whenever it cannot run (a missing tool or file, a compile error, a time-out, an unparsed
or missing case line). ``--trace`` logs every macro write. ``--cases FILE`` runs the packets of a case file, one a line as
``K F E NCB RV NEWTX FIRST SHIFT C_INIT BASE SETTLE BEATS LLRS``, optionally followed by
``ALONE``, the number of the beat to offer alone (0 for none).

Results of the first two sets of ``make combine-latency`` on the RTL of commit 52c0343
(Icarus Verilog 13.0). New transmissions and retransmissions gave the same figures in
every group::

   combine_latency: 11 cycles (limit 12) over 54112 LLRs in 660 packets, 464 beats meeting the wrap at NCB, 128 starting a second pass, 0 refused PASS
   combine_latency: 11 cycles (limit 12) over 3744 LLRs in 40 packets, 36 beats meeting the wrap at NCB, 9 starting a second pass, 32 refused PASS

========= ========= =========== ========= ==========================
``K``     ``F``     first beat  burst     beats at the wrap, worst
========= ========= =========== ========= ==========================
40 to 104 0 and 7   10 or 11    11        11
152, 200  0         10          10        10
512       0, 15     10          10 or 11  10
1,024     12, 31    10          10        10
2,048     0         10
6,144     0, 40     10
========= ========= =========== ========= ==========================

On the RTL of commit 833435a, where a sub-beat runs on across the end of the first pass
and the word that holds both passes goes to its lane as one update with its own
overwrite mask (:doc:`input_side`, Stage 1), all three sets pass::

   combine_latency: 11 cycles (limit 12) over 54112 LLRs in 660 packets, 464 beats meeting the wrap at NCB, 128 starting a second pass, 0 refused PASS
   combine_latency: 11 cycles (limit 12) over 3744 LLRs in 40 packets, 36 beats meeting the wrap at NCB, 9 starting a second pass, 32 refused PASS
   combine_latency: second pass of a new transmission, beat offered at full rate: 105 beats, 0 over 12, worst 12
   combine_latency: second pass of a new transmission, beat offered alone: 105 beats, 0 over 12, worst 9
   combine_latency: 12 cycles (limit 12) over 362736 LLRs in 210 packets, 172 beats meeting the wrap at NCB, 210 starting a second pass, 0 refused PASS

The 12 cycles at full rate fall where the beat before has already written first-pass
positions of the word of ``k0``. Its update overwrites and needs no read, and the update
of the beat that starts the second pass, which adds, waits for the pass that it started.
For example, with ``K`` = 256, ``F`` = 7, ``NCB`` = 864 and ``RV`` 3, beat 94 overwrites
positions 0 to 3 of word 553 and beat 95 overwrites 4 to 9 and adds to 12 and 13, and
the macro writes beat 95's update 12 edges after it was accepted.

On the RTL of commit 52c0343 the second-pass set fails. 75 of its 210 packets are over, all with ``K``
of 200 or more, and each of them at the beat that starts the second pass (in three
packets at full rate also the beat after it). Every late beat has LLRs of both passes in
one word in the reference model, though 85 of the 160 such beats are in time. In the
example above, the macro writes positions 3 to 6 of word 516 at edge 13. The whole
``make combine-latency`` took 3 minutes 7 seconds on one core, 75 seconds of it for
this set::

   combine_latency: second pass of a new transmission, beat offered at full rate: 105 beats, 29 over 12, worst 14
   combine_latency: second pass of a new transmission, beat offered alone: 105 beats, 46 over 12, worst 13
   combine_latency: 14 cycles (limit 12), 75 of 210 packets over FAIL

=================== ========================= =========================
``K``               at full rate: over, worst alone: over, worst
=================== ========================= =========================
40 to 104           0 of 12, 11               0 of 12, 10
200                 5 of 24, 14               6 of 24, 13
256                 10 of 24, 14              12 of 24, 13
504, 1,016, 2,040   0 of 9, 10                0 of 9, 10
512, 520            2 of 12, 13               6 of 12, 13
1,024, 1,056        6 of 12, 13               10 of 12, 13
2,048, 3,072        4 of 6, 13                6 of 6, 13
5,184               0 of 3, 12                3 of 3, 13
6,144               2 of 3, 13                3 of 3, 13
=================== ========================= =========================

Run once as the whole table of 816 packets, the set gave 229 packets over (73 of 408
beats at full rate, worst 14, and 156 of 408 alone, worst 13).

``scripts/second_pass_cases.py`` writes that whole table as a case file, outside CI. On
the RTL of commit 833435a it passed in 420 seconds on one core, at most 12 cycles at full
rate and 10 alone::

   combine_latency: second pass of a new transmission, beat offered at full rate: 408 beats, 0 over 12, worst 12
   combine_latency: second pass of a new transmission, beat offered alone: 408 beats, 0 over 12, worst 10
   combine_latency: 12 cycles (limit 12) over 2288256 LLRs in 816 packets, 706 beats meeting the wrap at NCB, 816 starting a second pass, 0 refused PASS

On the RTL of commit 68da7e6, which took any ``F`` below ``K``, the filler set fails: all
32 launches outside the valid range are taken, and their beats reach their banks up to
26 cycles after acceptance (20 of 72 packets over).

A first beat is written at edge 10, the pipeline table of the specification, and a later
beat of a burst at edge 9 or, where it joins a write of the same word, earlier. A beat
that needs a second sub-beat, as where it meets the wrap, takes an edge more.
Contention cases (bank conflicts, a full lane queue, a clear, read-out back-pressure) are
not measured, and the check runs on RTL only. ``own-checks-selftest`` makes the check
fail on a late write, a missing write, an APB block without the rule on ``F`` (made from
``rtl/apb_regs.v`` by the make target), an address generator that ends a sub-beat at the
end of the first pass (made from ``rtl/cb_addr_gen.v``, with the two example beats of
``tests/cases/combine_latency_split.txt``: 14 cycles, both over) and a missing tool.

The same testbench measures the rate of the port with ``llr_valid`` held high
(``scripts/combine_latency.sh --cases tests/cases/combine_latency_rate.txt --rate``).
It sends 40 beats of each packet, times no LLR and gives the cycles per beat over the
last 31. On the RTL of commit 52c0343, with ``RV`` 0 and ``E`` of 320 LLRs (544 for the
new transmission with ``NCB`` = 544):

======= ======= ======= =============== ============
``K``   ``F``   ``NCB`` cycles per beat LLRs/cycle
======= ======= ======= =============== ============
40      7       64      13.94           0.57
40      0       64      11.68           0.68
40      7       133     10.19           0.79
64      7       96      8.39            0.95
40      0       192     7.90            1.01
64      7       288     5.10            1.57
104     0       128     4.71            1.70
512     0       544     1.00            8.00
======= ======= ======= =============== ============

New transmissions and retransmissions gave the same rate.

SDC limits
----------

``scripts/check_sdc.tcl`` loads each mode SDC (``harq_lane_func``, ``harq_lane_shift``,
``harq_lane_flow``, ``harq_top_func`` and ``harq_top_shift``) in its own OpenSTA session,
with the kit's slow standard-cell Liberty, the slow SRAM Liberty and the level's
synthesized netlist (for the top also the lane's slow Liberty view). It then writes the
constraints back with ``write_sdc`` and reads the values that OpenSTA holds, so that a
later command that overrides one, or one that failed to apply, is seen. It requires:

* cell delay derate 1.09 late and 0.95 early, net delay derate 1.05 late and 0.95 early,
  on clock and data paths, rise and fall, and no derate on single objects,
* a maximum transition of 0.8 ns on the design and of 0.4 ns on the clock paths of
  every clock, and no object limit above 0.8 ns,
* a setup uncertainty of 0.3 ns and a hold uncertainty of 0.05 ns on every clock.

These are the figures of the specification (Timing at end of life). A missing netlist or
Liberty view fails the check with the name of the missing file.

Results of ``make sdc-check`` on the synthesized netlists
``build/harq_lane/results/ihp-sg13g2/harq_lane/base/1_2_yosys.v`` and
``build/harq_top/results/ihp-sg13g2/harq_top/base/1_2_yosys.v`` (OpenSTA 3.1.0):

=================== ========================= ============ ============= ========
SDC                 derate cell / net         transition   uncertainty   result
                    (late, early)             data / clock setup / hold
=================== ========================= ============ ============= ========
``harq_lane_func``  1.09, 0.95 / 1.05, 0.95   0.8 / 0.4    0.3 / 0.05    PASS
``harq_lane_shift`` 1.09, 0.95 / 1.05, 0.95   0.8 / 0.4    0.3 / 0.05    PASS
``harq_lane_flow``  1.09, 0.95 / 1.05, 0.95   0.8 / 0.4    0.3 / 0.05    PASS
``harq_top_func``   1.09, 0.95 / 1.05, 0.95   0.8 / 0.4    0.3 / 0.05    PASS
``harq_top_shift``  1.09, 0.95 / 1.05, 0.95   0.8 / 0.4    0.3 / 0.05    PASS
=================== ========================= ============ ============= ========

Clock-path slew
---------------

Every mode SDC holds the clock paths of each clock to 0.4 ns
(``set_max_transition -clock_path 0.4``) and the design to 0.8 ns. The sign-off command
checks slew with OpenSTA, and OpenSTA applies a clock's ``-clock_path`` limit only to the
pins of an ideal clock. Sign-off propagates every clock, so its electrical check holds the
clock tree to the 0.8 ns of the design. For example, on the routed lane (eco20) the input
of ``u_window/clock_span_2811282`` has a rise slew of 0.407 ns at the slow corner, and the
electrical check passes. ``scripts/clock_path_slew.tcl`` (``make clock-path-slew``)
measures the clock-path limit instead.

The check reads the folders that ``make signoff`` records, ``build/signoff/harq_lane`` and
``build/signoff/harq_top`` (``CLOCK_SLEW_SIGNOFF_LANE`` and ``CLOCK_SLEW_SIGNOFF_TOP``
name others). For every mode and corner under ``timing/`` it starts one OpenROAD session
and loads the corner in the order of sign-off's own ``sta.tcl`` for it: the Liberty files
(the SRAM views as sign-off wrote them under ``liberty/``), ``layout/final.odb``,
``parasitics/<corner>.spef`` with its divider, ``/opt/signoff/sdc.tcl``, the mode's SDCs
with sign-off's variables, propagated clocks and the SPEF once more. The file names and
variables are taken from the ``set ::so::`` lines of that ``sta.tcl``. In func mode at the
slow corner the slews at the 2,546 register and SRAM clock pins of the lane agree with
those that sign-off recorded in its ``sta.tsv`` to within 0.000001 ns.

The limits are read back from the session with ``write_sdc``, so that a later command that
changes one counts. A ``set_max_transition`` line of a form that the script does not know
stops the run. The pins judged are OpenSTA's clock network (``sta::is_clock``) under the
mode's case analysis:

* the clock ports,
* the inputs and outputs of the buffers, inverters and clock gates that a clock passes
  through (the enable of a clock gate is data and is left out),
* the clock pins of the registers and SRAMs, and any other pin on a clock net, such as an
  antenna diode.

The rise and fall slew at each pin is held to the lowest limit of the clocks that reach it.
The database's ``CLOCK`` nets are what the flow marked rather than what the constraints
define, so they are only counted in the log. On the lane the two agree (746 nets).

The log has one line for each mode and corner (pins judged, the worst pin, its slew and
limit, the pins over), one ``FAIL`` line for each pin over and a verdict line,
``clock_path_slew: PASS`` or ``clock_path_slew: FAIL``. The pins over go to
``clock_slew.csv``. The check also fails on a clock without a ``-clock_path`` limit (the
line then says that the mode has no limit, and nothing in it is judged), a mode without
any clock network pin, a clock network pin that no clock reaches, a missing folder or
file, and a session that ends without its result line. Until ``make signoff`` has run at
the top, the top's folder is missing and the check fails on that.

Results on ``build/so_lane_elec``, a sign-off run of the electrical checks on the routed
lane (eco20). The worst pin is the rise at ``u_window/clock_span_2811282/A`` in every mode
and corner:

====== =============== =========== ========== =========
mode   corner          pins judged worst (ns) pins over
====== =============== =========== ========== =========
func   slow_1p08V_125C 4,295       0.407      1
func   typ_1p20V_25C   4,295       0.345      0
func   fast_1p32V_m40C 4,295       0.290      0
shift  slow_1p08V_125C 4,295       0.407      1
shift  typ_1p20V_25C   4,295       0.345      0
shift  fast_1p32V_m40C 4,295       0.290      0
====== =============== =========== ========== =========

::

   FAIL: so_lane_elec func slow_1p08V_125C: u_window/clock_span_2811282/A rise slew 0.4072 ns over 0.4000 ns (clk)
   FAIL: so_lane_elec shift slow_1p08V_125C: u_window/clock_span_2811282/A rise slew 0.4072 ns over 0.4000 ns (clk)

The 4,295 pins are the ``clk`` port, 2,542 flop and 4 SRAM clock pins, the inputs and
outputs of 18 clock gates and 854 buffers and inverters (127 of them dummy loads of the
tree), and 4 antenna diodes. The check takes about a minute for the six sessions on three
threads.

``make clock-path-slew-selftest``, which ``make flat-checks-selftest`` runs first, builds
sign-off folders of one corner around ``tests/cases/clock_path_slew/clock_leaf.def``, a
buffer ``root`` that drives the flop ``reg0`` and the clock gate ``gate`` on a 300 fF leaf
(``clock_leaf.spef``), with ``reg1`` behind the gate. Each case must fail for its reason:

.. list-table::
   :header-rows: 1

   * - case
     - expected failure
   * - ``limited.sdc``
     - ``root/X``, ``reg0/CLK`` and ``gate/CLK`` over 0.4 ns (1.93 ns), 3 of the 7 clock
       network pins, while the 1.89 ns at ``reg1/D`` behind the equally loaded data net
       is not judged
   * - ``unlimited.sdc``
     - no ``-clock_path`` limit on ``clk``
   * - ``unclocked.sdc``
     - no pin on a clock network
   * - ``limited.sdc`` without ``layout/final.odb``
     - ``cannot read``
   * - a folder that does not exist
     - ``no sign-off folder``

All five cases failed as expected.

Self-test
---------

``make own-checks-selftest`` runs each check on a bad input kept in ``tests/cases/`` and
passes only when the check fails for the expected reason. It also runs each script with
an empty ``PATH`` and with a missing SDC, which must fail as well.

.. list-table::
   :header-rows: 1

   * - bad input
     - expected failure
   * - ``reset_xcheck_lane_unreset.v``
     - lane stand-in with ``st_idle`` from a flop without reset: ``st_idle`` unknown
   * - ``reset_xcheck_top_unreset.v``
     - top stand-in with ``pslverr`` from a flop without reset: ``pslverr`` unknown
   * - ``combine_latency_late_write.v`` with ``combine_latency_settled.txt``
     - SRAM wrapper with three extra input stages: 13 cycles against 12
   * - ``combine_latency_no_write.v`` with ``combine_latency_settled.txt``
     - SRAM wrapper that never writes: no write seen
   * - ``check_sdc_no_aging.sdc``
     - late cell derate 1.05 instead of 1.09
   * - ``check_sdc_loose_clock.sdc``
     - ``pclk`` transition limit 0.8 ns and no hold uncertainty on ``clk``

The real design passes ``combine_latency_settled.txt`` at 10 cycles, so the 13 cycles of
the late-write wrapper come from the wrapper alone. All ten self-test cases failed as
expected.
