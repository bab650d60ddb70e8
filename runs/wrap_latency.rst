Wrap latency and core skew
==========================

Two faults were found on the design of commit 68da7e6. Beats that meet the wrap at
``NCB`` of a very small buffer reached their banks up to 26 cycles after acceptance, and
the own check of combine latency sent no such beat. The flat clock skew of the
fourteenth top pass was 0.703 ns against 0.7. This record gives each cause, its mend and
the runs before and after. The top was laid out again (fifteenth pass), and both levels
were signed off again.

Beats at the wrap of a small buffer
-----------------------------------

The address generator queues three joined sub-beats and the join register, and a
sub-beat ends at the wrap at ``NCB`` and, on a new transmission, at the end of the first
pass. ``K`` = 40 with ``F`` = 39 leaves five non-null positions in ``NCB`` = 64, so one
beat of eight LLRs runs round the buffer and is cut into five sub-beats across four
words. It can never be queued within four places, the port takes it through the
full-queue escape, and its last sub-beats are made after acceptance at the walk's rate
for such buffers. The check's filler set sent at most the buffer's non-null positions
in a packet, and no beat of eight at the wrap.

No LTE code block has such a buffer: its filler bits are fewer than the step between the
two block sizes of its segmentation (TS 36.212 clause 5.1.2), and every valid buffer then
holds at least 37 non-null positions (``K`` = 40, ``F`` = 7). We did not try to mend
the walk itself. The first sub-beat of a beat is written at edge 10 and each further one
an edge later, so five sub-beats end at edge 14 even when all are queued, and a beat of
four words would need a sub-beat wider than two words through the router, with 461 logic
cells left below the top's ceiling of 42,000.
``LAUNCH`` now refuses a descriptor whose ``F`` is at or above the larger step of the
block-size table next to ``K`` (8 below ``K`` = 512, 16 below 1,024, 32 below 2,048),
with ``pslverr`` as for any invalid descriptor (commit 52c0343, ``rtl/apb_regs.v``). The
interface specification names the rule.

The check (``scripts/combine_latency.sh``, ``tb/combine_latency_tb.sv``) now times walks
that wrap: each LLR is met by the first write that holds its soft value as it stands
once its beat is combined, so a soft value that one beat hits twice counts at the write
that holds both updates. Its default set gained 512 packets of the smallest buffers
through two wraps, and the filler set now holds the descriptors of the fault, which
``LAUNCH`` must refuse, beside the largest valid ``F`` in the same buffers. A descriptor
outside the valid range that ``LAUNCH`` takes is sent and timed, and fails the check.

=============================================== ======================= =================
``make combine-latency``                        RTL of 68da7e6          RTL of 52c0343
=============================================== ======================= =================
filler set, 72 packets                          32 launches taken, 26   32 refused, 11
                                                cycles, 20 over (FAIL)  cycles (PASS)
``K`` = 40, ``F`` = 39, ``NCB`` = 64, RV 1,     15 cycles               refused
lone first beat
``K`` = 64, ``F`` = 60, ``NCB`` = 96, RV 2,     13 cycles               refused
lone first beat
``K`` = 40, ``F`` = 39, ``NCB`` = 68, bursts    26 cycles               refused
default set, 660 packets, 464 beats at the wrap not run                 11 cycles (PASS)
=============================================== ======================= =================

The RTL of 68da7e6 was run as that of 52c0343 with the earlier ``rtl/apb_regs.v`` put in
by ``--replace``, the only RTL file that differs. The benches follow the rule: the
reference model, the bench model and the random draws keep ``F`` below the step, and the
``registers`` run refuses ``F`` at the step and combines at the step less one on both
sides of each change of step.

The top's mutant run keeps one survivor that ``small_blocks`` killed with ``F`` up to 63:
place 28 of the stage-1 slot mask dropped for one LLR of index 3 to 6. With a valid ``F``
a run of null positions is at most three long, so those LLRs cannot reach place 28 of a
sub-beat's two-word window. That is our reasoning from the null patterns, not a proof,
and no run was found that reaches it.

Core skew
---------

On ``eco13c`` the lanes' own trees spread their sinks over 0.605 ns behind their pins,
from 3.406 ns in ``u_lane2``, and the read-out's gated registers reached 4.108 ns (flat
sink arrivals at the slow corner, ``FLAT_SINKS_CSV``, grouped by the tap that feeds
them):

=========================== ======= ================================
sinks                       count   arrival, slow (ns)
=========================== ======= ================================
lanes                       10,184  3.406 to 4.034
west tap                    1,696   3.668 to 3.835
east tap                    620     3.597 to 3.752
east gate tap (read-out)    7,382   3.683 to 4.108
=========================== ======= ================================

The top's registers could not move earlier, since the gate tap already has no stages of
its own. The trunk now puts one ``sg13g2_buf_16`` under each lane's clock pin
(``TOP_LANE_DELAY_STAGES`` = 1 in ``flow/harq_top/clock.mk``, commit 354f777), which moves
every lane register later by one buffer's delay. The taps stay twins of each branch's
last trunk buffer, so the top's registers keep their arrival. Any delay from 0.074 ns
to about 0.19 ns leaves 0.63 ns, the lanes' own spread and their differences.

Top laid out again
------------------

The top was rebuilt from synthesis on the RTL of 52c0343 with the trunk of 354f777
(``make top-place`` and ``make top-final``, 8 threads, then ``make top-eco15``), with
the lane's record ``eco20`` and its views unchanged.

=============================== ========================================================
stage                           figures
=============================== ========================================================
placement (flow SDC)            setup WNS -1.599 ns, TNS -739.5 ns; strip 557 wires on
                                836 tracks west of ``u_lane0`` (66.6%), at most 62.1%
                                further east; channels 62.88 um
clock tree                      slow setup WNS -0.958 ns, TNS -267.8 ns, hold +0.217 ns;
                                lane pins 3.612 to 3.729 ns (3.497 to 3.618 ns before)
global route, before repair     slow setup WNS -1.269 ns, TNS -406.2 ns, 1,896 slew misses
global route, after repair      slow setup +0.033 ns, hold +0.228 ns; fast hold +0.100 ns
detailed route                  0 violations after the fourth iteration (29,215 at the first)
route stage's top, flat clock   slow skew 0.654 ns (3.562 to 4.216 ns), fast 0.365 ns
``eco15``, before (sign-off RC) slow setup -0.011 ns, fast hold -0.024 ns, 277 slew misses
``eco15``, after                536 cells more, 1,080 nets routed again, 62 diodes; slow
                                setup +0.148 ns, fast hold +0.050 ns, no slew miss
                                (sign-off RC, nets unchanged)
``eco15``, sign-off             SIGNOFF FAIL: setup -0.001 ns (``u_lane0/rd_rsp_data[57]``
                                into the read-out cache), 6 slow-corner slew pins over
``eco15b``, after               26 cells more, 77 nets routed again, 4 diodes
``eco15b``, sign-off            setup passes, 4 slow-corner slew pins over (up to 0.965 ns
                                at a wire buffer's input and on a strip flop's scan
                                connection); the run was stopped after its timing checks
``eco15c``, after               3 cells more, 6 nets routed again, no diode
=============================== ========================================================

Each ECO round repairs against sign-off's extraction of its source, and the nets that
it routes again are estimated from the global route, so the slew of a few new routes is
only known at the next extraction. Three rounds were needed here, as on the fourteenth
pass.

The lane delay stage costs setup on the paths from the lanes to the top's registers: the
tree stage's TNS went from -14.8 ns on the fourteenth pass to -267.8 ns at about the
same WNS, and the repair at global route and the ECO closed it. The ECO's fix step
(``route_fix.tcl``) left one short on Metal2 between a new net of a read-out clock gate
(``entry[51].u_cur_gate``) and the held gated clock ``entry[42].cur_clk``, since it routes
only the signal net again. ``flow/harq_top/route_fix_clock.tcl`` now routes both nets of
such a short again, the clock net on its own rule, and the ECO's make rule runs it when
``route_fix.tcl`` leaves markers (0 left, and 4 spacing markers against held pin access,
which sign-off's DRC judges).

Sign-off and checks of the fifteenth pass
-----------------------------------------

``eco15c`` is the top's variant of record (``make top-record`` builds ``top-final``,
``top-eco15``, ``top-eco15b`` and ``top-eco15c``). Both levels were recorded
(``signoff run ... --record``): the lane at commit c15171a (-j 4, its layout unchanged),
the top at commit f46a97f (-j 8, 17 minutes)::

   SIGNOFF PASS harq_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS harq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================== =============================== ===============================
figure                          fourteenth pass, ``eco13c``     fifteenth pass, ``eco15c``
=============================== =============================== ===============================
setup, slow (func)              +0.125 ns                       +0.228 ns
hold, fast (func)               +0.085 ns                       +0.050 ns
port-register skew, slow        0.289 ns (``clk``), 0.345 ns    0.222 ns (``clk``), 0.339 ns
                                (``pclk``)                      (``pclk``)
IR drop, power                  0.23%, 87.0 mW                  0.23%, 85.9 mW
logic cells (size count)        41,539                          41,573
bench workload, read-out        10,815 / 10,818, 683            10,815 / 10,818, 683
mutants, all / control          30 of 30 / 18 of 20             29 of 30 / 18 of 20
flat timing                     pass (fast hold +0.006 ns)      pass (fast hold +0.050 ns)
flat clock, slow                4.108 ns, skew 0.703 ns (FAIL)  4.199 ns, skew 0.664 ns
flat clock, fast                1.978 ns, skew 0.364 ns         2.044 ns, skew 0.369 ns
trunk report                    48 faults                       55 faults
views against flat timing       lane pass, top FAIL (14)        lane pass, top FAIL (14)
hand-off views read back        66,745 instances                66,888 instances
scan shift                      8 chains, 20,964 flops          8 chains, 20,964 flops
=============================== =============================== ===============================

The flat checks ran on ``eco15c`` and lane ``eco20`` with sign-off's extraction of each
(the lane's record run, and ``signoff run ... -D variant=eco15c --only parasitics``,
the same extraction as the top's record run). The lanes' registers now run from 3.535 to
4.199 ns and the top's from 3.624 to 4.015 ns at the slow corner, so the lanes' own
spread sets the skew. The trunk report's faults moved with the drops to the lane pins,
which now come from the delay buffers (31 of the 55, with a minimum-width Metal4 stub into
each pin). The own checks (reset, combine latency with both case sets and their
self-tests, SDC) passed on the RTL of 52c0343, ``make top-scan`` on ``eco15c``, and ``make
views`` wrote both levels' views; the top's comparison fails as before (row
``views_compare``), so the read-back of ``make views-check`` was run by hand with the
make target's command at both corners. Not run: ``make signoff`` as one script from a
fresh clone (the stages ran by hand in its order), the release runs (``--release``), the
kit's stricter antenna deck on the top's GDS, the typical-corner insertion delay, and the
read-back in shift mode.
