Input side and views repair
===========================

Four faults were found on the design of release 1.0 (commit 14c6e74): LLRs of small
code blocks reached their bank up to 31 cycles after acceptance, a short or cut packet
left the next code block of its codeword descrambled from the wrong sequence position,
the listed read-out miss undercounted what the design does, and the Liberty views left
the end-of-life derate out of their check arcs. The own check of combine latency had
also been eased to hide the first. This record gives each cause, its mend and the runs
before and after. The top was laid out again on the repaired RTL with the derated lane
views, and both levels were signed off again.

Combine latency of small blocks
-------------------------------

The run source spends a cycle entering each interleaver column and a cycle on each run,
and the walker formed a sub-beat from at most two runs and held one sub-beat ahead. With
columns of up to four positions (``K`` up to about 104) the eight positions of a beat
come from up to six runs, so a beat was cut into two to four sub-beats produced two or
more cycles apart, and the router sent each as its own update. The own check counted
such a beat as contended and left it out, although nothing else used the block.

The check (``tb/combine_latency_tb.sv``, ``scripts/combine_latency.sh``) now holds every
LLR of every packet to 12 cycles, sends bursts at full rate, and has a second case set of
small blocks with filler bits. The input side now runs the walk ahead into a queue of
three sub-beats, joins the sub-beats of one beat that fall in the same two words, and
takes a beat at the port only once all its sub-beats are queued near the head, so they
leave in consecutive cycles (``doc/input_side.rst``). A launch whose first beat's
positions are not yet queued is not offered to the port.

=============================================== =================== ===================
``make combine-latency``                        commit 14c6e74      commit 48203cc
=============================================== =================== ===================
default set, 148 packets                        31 cycles, 72 over  11 cycles, none
                                                (FAIL)              over (PASS)
filler set, 13 packets                          not run             12 cycles (PASS)
lone first beat, ``K`` = 40, ``NCB`` = 192      19                  10
burst, ``K`` = 40, worst beat                   31                  11
burst, ``K`` = 104, 152, 200, worst beat        18, 17, 14          10, 10, 10
=============================================== =================== ===================

The walk's rate changes little (``scripts/combine_latency.sh --rate``: ``K`` = 40,
``NCB`` = 192 at 7.81 cycles a beat before and 7.90 after, ``K`` = 64, ``F`` = 63,
``NCB`` = 288 at 15.97 and 17.94, ``K`` = 512 at 1.00 both), so small buffers still take
several cycles a beat, now as a hold at the port. The queue and the join register cost
1,324 logic cells at the top (sign-off's size count 40,215 before, 41,539 after, against
at most 42,000). To stay inside that ceiling the sub-beats carry one overwrite flag (the
end of the first pass ends a sub-beat) and the router's strip keeps one flag an update.
A beat that hits one soft value twice (fewer than eight non-null positions) cannot be
timed by the check, and can reach its bank after more than 12 cycles. This was found by
reasoning and a bench of our own, not by the check.

Sequence after a short or cut packet
------------------------------------

``llr_in`` moved the descrambler on by the LLRs that each beat combined, so after a packet
that ended before ``E`` LLRs the next code block of the codeword started at the count
combined and not at ``E_0 + ... + E_(r-1)`` (TS 36.212 clause 5.1.5). After a packet
ends, ``llr_in`` now moves the sequence on over the LLRs that did not come, eight a
cycle, and the next launch waits for that unless its slot has ``FIRST`` set, whose seed
makes the skip needless. The interface specification's rule and the top bench's model
were corrected with it.

==================================================== =================== ===============
run                                                  commit 14c6e74      commit ec27d38
==================================================== =================== ===============
``harq_extra_tb +test=descramble_after_short``        FAIL, 51 to 79 of    pass
                                                     132 values wrong
``harq_extra_tb +test=descramble_after_long``        pass                pass
``harq_tb +test=packet_errors`` (model corrected)    FAIL at slot 7      pass
==================================================== =================== ===============

Both extra runs are in the sign-off bench lists.

Read-out rate
-------------

``readout_rate_all`` read each size at one ``BASE``. It now reads every size at all 16
values of ``BASE`` mod 16 and four random ones, twice, from varied starting states, and
``readout_rate`` reads its ten sizes at 18 placements. The design is unchanged. At least
one placement is over the bound for 106 of the 188 sizes (101 were listed), and 102 to
106 at any one placement. The worst is ``K`` = 80 at 2.82 cycles a beat, not ``K`` = 40
at 2.67 (``runs/readout_sizes.rst``). The row ``readout_rate`` gives those figures.

Views and the end-of-life derate
--------------------------------

``write_timing_model`` sets every derate aside while it writes a model, so the setup and
hold arcs at the block's inputs, into which its clock tree and input logic are folded,
carried no derate, and a derate applied at the level above never reaches a check arc.
Both writers (``scripts/hand_off_views.tcl`` and ``flow/harq_top/lane_views.tcl``) now
time every input again with the derates in place and write those check values into the
view, after finding every value that the model holds again without derates to within
1 ps. The delay arcs are left as written, since the level above derates them as it does
every cell (``doc/integration.rst``). ``make views-check`` now compares the boundary
slacks of the views with flat timing of the same database, within 20 ps.

================================ ===================== =====================
lane ``eco20``, view minus flat  before (slow / fast)  after (slow / fast)
================================ ===================== =====================
input hold                       +0.196 / +0.088 ns    0.000 / 0.000 ns
input setup                      +0.220 / +0.098 ns    0.000 / 0.000 ns
output setup                     -0.061 / -0.030 ns    -0.016 / -0.013 ns
output hold                      +0.041 / +0.017 ns    -0.001 / 0.000 ns
comparison                       FAIL (77 of 88)       PASS (88 of 88)
================================ ===================== =====================

The old hand-off writer also read the SDC as after the tree, which is where its output
errors came from. The lane views that the top reads moved by up to 0.22 ns at the slow
corner and 0.10 ns at the fast one.

Top laid out again
------------------

The top was rebuilt by ``make top-record`` (``top-final``, ``top-eco13``,
``top-eco13b``, 10 threads) on the repaired RTL with the derated lane views of
``eco20``, from 15:44 to 18:05 UTC with the lane's sign-off beside it. Synthesis reran
because the lane's Liberty changed. The floorplan's inputs were unchanged by content, so
its stamp kept the floorplan of a trial placement made earlier on the same netlist.

=============================== ========================================================
stage                           figures
=============================== ========================================================
synthesis                       41,539 logic cells (size count), region ``input`` 66.8%
placement (flow SDC)            setup WNS -1.540 ns, TNS -307.5 ns; worst a scan-out path
clock tree                      slow setup WNS -0.954 ns, TNS -14.8 ns, hold +0.219 ns
global route, before repair     slow setup WNS -1.104 ns, TNS -238.8 ns, 1,845 slew misses
global route, after repair      slow setup +0.047 ns, hold +0.310 ns; fast hold +0.100 ns
``eco13``, before (sign-off RC) slow setup +0.160 ns, fast hold +0.034 ns, 240 slew misses
``eco13``, after                483 cells more, 968 nets routed again, 49 diodes
``eco13b``, before              slow setup +0.098 ns, fast hold +0.048 ns, 16 slew misses
``eco13b``, after               20 cells more, 44 nets routed again, no slew miss;
                                16 spacing markers against held wiring left to sign-off
``eco13c``, before              slow setup +0.125 ns, fast hold +0.051 ns, no slew miss
``eco13c``, after               45 cells more, 90 nets routed again, 2 diodes; the same
                                16 markers left to sign-off
=============================== ========================================================

``eco13b`` signed off (SIGNOFF PASS, 30 checks, setup +0.125 ns, hold +0.018 ns at
``llr_data[9]``), but the flat checks on it failed twice::

   func   fast    extracted   propagated  2.880  0.000  -0.065  -1.033  0.344  0.088  0  FAIL
   clock: slow insertion 4.108 ns (limit 5.1), skew 0.703 ns (limit 0.7), FAIL

The LLR inputs' budgets count from the mean clock arrival of the registers
(``at_mean_arrival clk``). With the lanes flattened, that mean takes the lanes' registers
in, and the reference register it picks (``u_readout/u_fetch/g_port[3].b_stream_q``, 1.581
ns at the fast corner) is earlier against the west column's input registers (1.828 ns)
than the one of the top with the lane views, so flat timing read ``llr_data[9]`` to
``u_llr_in/spare_data[9]`` at -0.065 ns where sign-off read +0.018 ns. ``eco13c``
(``make top-eco13c``, ``flow/harq_top/eco_port_hold.tcl``) runs the ECO of ``eco.tcl``
once more with a second minimum input delay 0.15 ns below the first on every LLR input,
from the same reference pin, so that its hold repair adds that much delay on those
paths. ``eco.tcl`` is left as ``eco13`` and ``eco13b`` ran it. A first attempt that
changed ``eco.tcl`` itself started ``eco13`` again through its stamp; it was stopped
before it wrote a result, but its log ``build/harq_top/eco13.log`` was overwritten, so the
``eco13`` lines above come from the make log of the record chain.

The flat skew is 3 ps over: the latest sinks are in the read-out cache (4.108 ns) and the
earliest in ``u_lane2`` (3.406 ns), whose own tree spreads its sinks over 0.605 ns behind
the pin. It was not repaired (row ``clock_flat`` of ``signoff/pending``); delaying the
branch of ``u_lane2`` by about 15 ps on the trunk would bring it to about 0.688 ns.

Sign-off and checks of the fourteenth pass
------------------------------------------

``eco13c`` is the top's variant of record (``make top-record`` builds ``top-final``,
``top-eco13``, ``top-eco13b`` and ``top-eco13c``). Both levels were recorded
(``signoff run ... --record``): the lane at commit 48203cc (-j 3, beside the top's
placement), the top at commit c9b05e5 (-j 6, 21 minutes)::

   SIGNOFF PASS harq_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS harq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's run left one mutant of the new logic alive: bit 28 of the stage-1 slot mask
stuck at 0 for one LLR of a beat, which only small blocks reach. The extra bench's new run
``small_blocks`` (small blocks of every RV, ``NCB`` from ``Kpi`` to 3 ``Kpi``, with filler
bits) catches it, and both levels were recorded again at commit 0eaed1a with that run in
the top's bench list: the same verdicts and figures, the top's mutants 30 of 30 (18 of 20
control).

=============================== =============================== ===============================
figure                          thirteenth pass, ``eco13b``     fourteenth pass, ``eco13c``
=============================== =============================== ===============================
setup, slow (func)              +0.109 ns                       +0.125 ns
hold, fast (func)               +0.062 ns                       +0.085 ns
port-register skew, slow        0.231 ns (``clk``)              0.289 ns (``clk``), 0.345 ns
                                                                (``pclk``)
IR drop, power                  0.23%, 84.5 mW                  0.23%, 87.0 mW
logic cells, placed cells       40,215, 65,460                  41,539, 66,741
bench workload, read-out        10,813 / 10,816, 680            10,815 / 10,818, 683
mutants, all / control          29 of 30 / 18 of 20             30 of 30 / 18 of 20
flat timing                     pass (fast hold +0.008 ns)      pass (fast hold +0.006 ns)
flat clock, slow                4.107 ns, skew 0.668 ns         4.108 ns, skew 0.703 ns (FAIL)
trunk report                    52 faults                       48 faults
views against flat timing       not compared                    lane pass, top FAIL (14)
hand-off views read back        65,464 instances                66,745 instances
scan shift                      8 chains, 20,866 flops          8 chains, 20,964 flops
=============================== =============================== ===============================

The own checks (reset, combine latency with both case sets, SDC) and their bad inputs
passed on the RTL of ec27d38 beside the top's flow, and the flat checks' bad inputs and
the lane's scan shift on the databases above. ``make views-check`` stops at the top's comparison (the row ``views_compare``),
so its read-back was run by hand with the make target's command at both corners, and
``make top-scan`` ran after it. Not run: ``make signoff`` as one script from a fresh clone
(the stages ran by hand in the order of ``scripts/signoff_all.sh``), the release runs
(``--release``), the kit's stricter antenna deck on the top's GDS, the typical-corner
insertion delay, and the read-back in shift mode.
