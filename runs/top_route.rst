Top level: clock trunk, trees and routing
=========================================

The top went from its fourth placement (WNS -0.42 ns) through the clock tree and routing
to GDS in one pass, with the lanes as the routed lane's views (``eco`` variant).

Clock trunk and trees
---------------------

``flow/harq_top/trunk.tcl`` builds the trunk before the tree builder runs: an entry
buffer beside the ``clk`` pin, a run along the middle of the strip to the point halfway
between ``u_lane1`` and ``u_lane2``, two levels of equal branches to the four lane clock
pins, and two tap chains of 8 buffers, one beside ``u_lane0``'s last trunk buffer for the
west column and one beside ``u_lane3``'s for the read-out. It has 44 buffers
(``sg13g2_buf_8``, one every 480 um at most), all on the ``clock_trunk`` rule (0.40 um
wide, 0.42 um apart on Metal4 and Metal5). The tree builder then built trees only below
the two taps, on ``pclk`` and under the 282 clock gates.

After the tree and timing repair (``cts.tcl``, placement parasitics)::

   cts: slow setup WNS -0.136 ns, TNS -0.727 ns, hold WNS 0.298 ns, TNS 0.000 ns
   cts: fast setup WNS 3.085 ns, TNS 0.000 ns, hold WNS 0.098 ns, TNS 0.000 ns
   balance: lane pins 3.596 to 3.621 ns, lane registers about 5.696 to 5.721 ns
   balance: top registers 5.704 to 6.988 ns over 9100 pins

The four lane pins are within 25 ps of each other, so the branches are equal. Two
things are off:

* The trunk takes 3.6 ns to the lane pins, against the 2.0 ns planned. The estimate
  uses the platform's average clock wire (2.5 ohm/um), while the trunk is on double-width
  Metal5 and Metal4 (about 0.26 ohm/um), so the figure is pessimistic; the extracted
  figure is in the sign-off run below.
* The top's registers spread over 1.3 ns. The registers behind the read-out's clock
  gates get a tree of their own below each gate, which the tree builder does not balance
  against the ungated ones, and 8 tap stages put the earliest of them level with the
  lanes' registers, so the rest come later.

Routing
-------

The stock repair after global routing inserted 854 buffers along Steiner trees of the
strip's long nets, and 75 of them could not be legalized (``DPL-0036``), since the trees
cross the lanes. The stock antenna repair after global routing then ran for over 35
minutes without ending. Both were skipped for this pass (``SKIP_INCREMENTAL_REPAIR``,
``SKIP_ANTENNA_REPAIR``, ``SKIP_ANTENNA_REPAIR_POST_DRT``); the repair after routing is
left to an ECO that is not written yet. Global routing placed 292 antenna diodes beside
the top gates that the lanes drive (``global_route.tcl``). Detailed routing converged to
no violations in 25 minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 0.

Full sign-off run of the routed top
-----------------------------------

``signoff run signoff/harq_top.toml --record`` on ``6_final`` of this pass, with the
lanes as the routed lane's views (``eco`` variant). Its DRC (KLayout, the kit's deck on
the 8.5 x 1.2 mm top) had not finished after 70 minutes when this pass was recorded, so
the run has no verdict and wrote no row to ``runs/signoff.csv``; the figures below are
from its log. Passed: lock, design, size, bench,
placement, grid, parasitics, equivalence, corners, coverage, constrained, exceptions,
SDC, gate-level simulation, power, routing, IR drop, RTL, LVS and mutants. Failed:

============ ===================================================================================
check        figure
============ ===================================================================================
slack        setup -0.68 ns at the slow corner (324 of 21,222 endpoints, worst from the read-out
             cache's move order into an entry word); hold -0.064 ns at the slow corner on
             ``u_lane3/rd_rsp_data`` into the read-out's staging words (6 endpoints), -0.041 ns
             at the fast corner from ``scan_in[2]``
clocks       port-register skew 0.61 ns against 0.5 ns (7 of 280 port registers), mean latency
             of the top's registers 5.38 ns
antenna      383 nets over the ratio (up to 263 against 200), the strip's long nets: antenna
             repair was skipped in this pass
crossings    1,200 crossings without a ``[[crossing]]`` entry: the configuration lists none
structure    3 constant outputs and 6 unread inputs not yet allowed (since allowed with reasons:
             ``dec_count[1:0]``, ``prdata[31]``, ``paddr[1:0]``, ``pprot``)
macros       the lane LEF differs from the one the top was laid out with in its obstructions,
             because the lane's views were written again from the ECO database after the top's
             placement
electrical   did not run: a pin entry for the SRAMs' ``A_DOUT`` matched no pin at the top
             (since removed from the top's configuration)
============ ===================================================================================

The hold misses on ``rd_rsp_data`` are the boundary case of review finding R12, now
measured on the lane's view: the read-out's staging words for ``u_lane3`` sit on the east
tap rather than on ``u_lane3``'s own branch.

The flow of these runs is at commit 3387709. The hook scripts have since called
``repair_timing`` directly with the same margins, where these runs used the flow's own
wrapper of it, which also passes the platform's footprint setting.

Checks on the first routed top, and what followed
-------------------------------------------------

The project's flat checks and a DRC of the kit's main rules were run on this routed top
(``base`` variant of commit 3387709) with the lane's ``eco`` views, before the second pass.

=================== ==========================================================================
check               result
=================== ==========================================================================
flat timing         func slow: setup -1.142 ns (the lane's hit-flag loop), hold -0.359 ns
                    (``scan_in[2]`` into the read-out cache); boundary hold (R12) +0.106 ns,
                    SRAM-input hold +0.174 ns (slow) and +0.075 ns (fast); flow's SPEF
flat clock          insertion 4.475 to 5.987 ns, skew 1.512 ns (slow): lanes 4.48 to 4.95 ns,
                    top registers 4.89 to 5.99 ns
trunk report        84 faults: 4 in the lane (diode on ``clk``), 80 at the top, most of them
                    Metal2 and Metal3 runs and vias where the trunk drops to a buffer or a
                    tree buffer hangs on the trunk net, and a 0.2 um Metal4 stub into each
                    lane's clock pin
electrical          14,233 pins over the slew limit (1,009 ns on scan-enable pins), 48 over
                    capacitance, 23 clock buffers with a fanout of 16
DRC, main rules     2,648 ``M4.b`` markers all over the die, no other rule broken (front end,
                    wells and four of the six extra decks clean; two extra decks stopped)
=================== ==========================================================================

Causes found:

* The ``M4.b`` markers sit where the top's rail via stacks (Metal1 to TopMetal1) meet a
  Metal4 wire. The top's stack and the lane's Metal1-to-Metal4 stack were both named
  ``via3_4_2200_440_1_5_410_410`` but drawn with different Metal4 enclosures, and the GDS
  merge adds the lane's shapes to the top's cell of that name, so the top's vias grew by
  0.18 um on each side after routing. The top's TopMetal1 stripes are now 2.4 um wide,
  which gives its vias names of their own.
* The flow timed the top with the functional SDC, in which ``scan_en`` is held by case
  analysis, so repair never buffered it. The flow now reads
  ``constraints/harq_top_flow.sdc`` with both test controls free.
* With all top sinks on two taps of 8 buffers, the top-level timing of this top with
  sign-off's SPEF put the ungated registers at 5.07 to 5.25 ns and the registers behind
  the read-out's clock gates at 5.66 to 6.20 ns. The gates now have taps of their own
  with one buffer, and the register taps have 5.

A trial of the top ECO (``eco.tcl``) on this database repaired setup from -0.679 to
+0.103 ns and hold from -0.064 to +0.099 ns on the old wires, with 1,618 cells more. Its
incremental global route had not ended after 20 minutes, and was stopping the
non-default rule on clock nets whose drivers the repair had resized. It was stopped; the
ECO now leaves every clock net and its driver as built.

Second pass: the top again, from the floorplan
----------------------------------------------

The top was built again (``make top-final``, ``base`` variant, flow at commit 8bc4476) with
the changes above:
the flow SDC with the test controls free, 2.4 um TopMetal1 stripes, the gates' own taps
(register taps of 5 buffers, gate taps of 1), clock nets over 8 loads split after the
tree (36 buffers), and the repair after the tree at sign-off's corners. The lanes are the
first pass's views, whose abstract is now widened to the die. Stage times on 4 threads:
placement 24 minutes (19 of them in the resize step), tree 11, global route 7, detailed
route and the antenna check 45. Detailed routing converged to no violations.

After the tree (estimates)::

   cts: slow setup WNS -0.267 ns, TNS -16.282 ns
   balance: lane pins 3.812 to 3.841 ns, top registers 5.639 to 6.797 ns over 9100 pins

The one hold miss left there (-2.68 ns into ``u_cdc/apb_rst_clk``) came from the flow
SDC's zero input delay on ``test_mode`` against the propagated tree; the SDC now counts it
from the mean register arrival, as every other port. Sign-off does not time that path.

============================== ==================== ====================
figure                         first pass           second pass (base)
============================== ==================== ====================
setup (sign-off, slow)         -0.68 ns             -0.785 ns
hold (sign-off)                -0.064 ns (slow)     passes
port-register skew             0.61 ns              0.522 ns
slew over 0.8 ns (slow)        14,233 pins          3,890 pins
capacitance over the limit     48 pins              54 pins
clock fanout over 8            23 buffers           none
antenna nets over the ratio    383                  440
flat insertion, slow           4.48 to 5.99 ns      4.57 to 5.51 ns
flat skew, slow / fast         1.51 / 0.70 ns       0.95 / 0.45 ns
flat setup / hold, func slow   -1.142 / -0.359 ns   -1.105 / -0.092 ns
boundary hold (R12), slow/fast +0.106 / +0.094 ns   +0.679 / +0.300 ns
SRAM-input hold, slow / fast   +0.174 / +0.075 ns   +0.174 / +0.075 ns
trunk report faults (top)      80                   82
layout cells (no fill)         not counted          57,508 and 299 diodes
============================== ==================== ====================

The flat figures come from ``scripts/flat_timing.sh`` with the flow's SPEF of the top and
the lane views' netlist and SPEF (48 lane nets unannotated, because the views netlist
leaves out the lane's antenna diodes). The clock change took 0.5 ns off the latest top
register and 0.57 ns off the skew, but the latest registers behind the read-out's gates
still sit 0.45 ns after the lanes' latest.

The top ECO (``make top-eco``) repaired the second pass against sign-off's SPEF from
-3.74 ns (flow SDC, shift paths included) to +0.064 ns setup and +0.213 ns hold on the old
wires, with 2,240 cells more and 443 antenna diodes; 2,080 slew misses were left. Its
incremental global route of 4,002 nets had not ended after 40 minutes, and it was again
stopping the non-default rule of clock nets that it was not asked to route. It was
stopped, so the top's sign-off record of this pass is the ``base`` variant, without the
repair after routing and without antenna repair.

Third pass: the lane views of a signed lane; DRC and LVS
--------------------------------------------------------

The top database of the second pass (flow at commit 8bc4476) was kept. Only the lane
views changed: they are now written from the lane's own routed database (run 5,
``base``), whose sign-off record passes DRC and LVS (``runs/lane_route.rst``). The
widened abstract made the new LEF the same as the old one line for line, so the top
needed only its GDS merged again (ORFS ``do-gds``, 16 seconds).

Before that, a DRC-only run of the top (with the first pass's lane GDS, which no run
judged) took 2.4 hours and found 16,384 markers (the report's cap) of
``metal1_pin_Offgrid``, all inside the kit's SRAMs within the lanes: a pin box of
``RM_IHPSG13_1P_BLDRV`` lies 1 nm off the 5 nm grid. With no passing run of the lane's
own, the top's decks checked the lanes' insides, SRAMs included; at the lane's own level
the SRAMs are black boxes. Once the lane's run passed, the top's decks take the lane as
a black box, and DRC took 20 minutes.

``signoff run signoff/harq_top.toml --record`` (variant ``base``, configuration of commit
604c740): **SIGNOFF OPEN**, 25 checks pass, among them DRC, LVS (the lane compared at its
pins, as signed), routing, IR drop, power, crossings, structure, equivalence,
gate-level simulation, coverage and mutants. Open:

================================ ==================================================
check                            figure
================================ ==================================================
setup, slow corner               -0.785 ns, 146 of 21,222 endpoints (26.99 ns in all)
hold                             passes at every corner (least +0.001 ns)
port-register skew               0.522 ns against 0.5 (3 of 280)
slew over 0.8 ns                 4,051 pins (slow), 999 (typical)
capacitance                      54 pins (slow), up to 1,074 fF against 600
antenna                          440 nets (no antenna repair in the route stage)
levels                           the lane's own run says OPEN
power                            78.8 mW (the four lanes at their run's 11.57 mW each)
================================ ==================================================

The slew misses went from 3,890 to 4,051 with the new lane views, on the same top
database; which pins changed was not examined (the new views' input capacitance is
lower in all, 11.8 pF against 12.1 pF over 145 inputs, so it is not that).

Flat checks on this top with the new lane views (``make flat-checks``, flow's SPEF of
both levels, every lane net annotated now that the views netlist is the routed one with
its diodes):

=================================== ==================================================
figure                              value
=================================== ==================================================
flat setup, func slow               -0.781 ns (a lane's window loop)
flat hold, func slow / fast         -0.097 / -0.092 ns (``llr_data[4]`` to
                                    ``u_llr_in/spare_data[4]``)
boundary hold (R12), slow / fast    +0.522 / +0.169 ns
SRAM-input hold, slow / fast        +0.150 / +0.066 ns
flat insertion and skew, slow       4.567 to 5.512 ns, 0.946 ns (read-out cache latest)
flat insertion and skew, fast       2.072 to 2.525 ns, 0.453 ns
trunk report                        87 faults: 82 in the top (Metal2 and Metal3 drops
                                    at trunk buffers, a 0.2 um Metal4 stub into each
                                    lane clock pin), 5 in the lane (``clknet_0_clk``
                                    drops to Metal2 at a buffer)
=================================== ==================================================

Top ECO with the functional constraints and a full reroute (not adopted)
------------------------------------------------------------------------

``flow/harq_top/eco.tcl`` now reads the functional mode's SDC (its reading before repair,
-0.785 ns, equals sign-off's, where the flow SDC had read -3.74 ns), and routes every
signal net again from scratch instead of the incremental route. On the third pass's top
(4 to 6 threads):

- Repair on the old wires with sign-off's SPEF: setup +0.105 ns, hold +0.213 ns, slew
  misses 4,051 to 2,293, 2,244 cells more, 443 antenna diodes at the gates that the
  route stage's antenna check named, 720 new cells moved off the lanes.
- The incremental global route of the 3,861 touched nets was stopped after 27 minutes,
  again disabling the non-default rule of clock nets (GRT-0273).
- The full reroute (global route with no GRT-0273, so every clock rule kept; detailed
  route to 0 violations; 41 minutes for the whole ECO on 6 threads) then gave, at
  sign-off (``signoff run signoff/harq_top.toml -D variant=eco``, no record):

=============================== ===================== =====================
figure                          ``base`` (recorded)   ``eco``, full reroute
=============================== ===================== =====================
setup, slow                     -0.785 ns (146)       -1.833 ns (193)
hold                            passes                -0.019 ns (1, fast)
port-register skew              0.522 ns              0.564 ns
slew pins over 0.8 ns (slow)    4,051                 2,707
capacitance pins (slow)         54                    41
antenna nets                    440                   372
=============================== ===================== =====================

DRC, LVS and the other layout checks pass on it as on ``base``. Routing every net again
undid the repair: the worst path is now a lane output
(``u_lane2/upd_ready``) into a router strip register, which was not near the limit on the
old wires, and the diodes sit at the gates that the old routes made long. The ``base``
variant stays the top's record. What this leaves: the repair has to happen before
detailed routing, with estimates that see the detours round the lanes, and an ECO after
routing has to keep the untouched nets' wires (the incremental route does not finish).

Port-register skew ECO (not adopted)
------------------------------------

Sign-off's port-register skew misses by 22 ps: three read-out registers next to ports
(``rdesc_req_slot[2]``, ``phase[7]`` and ``rdesc_end``, on the east register tap) see
the clock 0.52 ns before the mean. ``flow/harq_top/eco_port_skew.tcl`` (``make
top-port-skew``, ``portskew`` variant) finds the port registers by timing paths from the
data inputs and to the outputs (182 found; sign-off counts 280), picks those over 0.45 ns
before the mean clock arrival of the 9,100 registers (these three), and puts a
``sg13g2_buf_2`` in front of each one's clock pin, with every other cell locked; six nets
are routed again. Its own timing moved the three from 4.78 to 4.91 ns against a mean of
5.34 ns (its clock arrivals sit about 0.33 ns above sign-off's, for the same registers).

Two runs on the third pass's top, each followed by ``signoff run signoff/harq_top.toml
-D variant=portskew``:

- incremental global route of the six nets, then the detailed router (0 violations
  after five iterations, starting from 1,387 on the untouched database): port-register
  skew passes (``clocks`` 16 of 16), setup -0.758 ns (110 endpoints), but 16 clock nets
  have no or partial parasitics: ``clk``, ``clk_trunk_main_3_net``,
  ``clk_trunk_main_5_net``, ``clk_trunk_main_9_net``, ``clk_trunk_west_2_net`` and 11
  more, all on the trunk's non-default rule and none of them touched. Stopped there.
- a global route of every net (so that every net has a guide), the untouched wires
  kept: the same 16 nets open. Stopped there.

The detailed router thus opens non-default-rule nets that it was not asked to route,
as on the lane in the second pass; the ECO can only be signed off once those nets are
held out of its reach (made special for the run, for instance). The top's record stays
the ``base`` variant.

Fourth pass: strip repeaters and the repair after global routing
----------------------------------------------------------------

This pass works on the route stage of the second pass's top (same netlist, lane views of
the lane's run 5). Figures at global route are the flow's own estimates with sign-off's
wire and via values (``flow/common/rc_signoff.tcl``) unless said otherwise. Variants live
under ``build/harq_top/results/ihp-sg13g2/harq_top/``; ``base`` was not written.

Profile of the stock repair (``strip_prof``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The route stage of ``base``'s ``4_cts`` was run with the stock repair and antenna repair
switched on (scripts at 1bfcc99, platform wire values, 3 to 4 threads)::

   20:29:42 Took 84 seconds: global_route ...
   20:33:36 [INFO RSZ-0034] Found 692 slew violations.
   20:33:36 [INFO RSZ-0038] Inserted 807 buffers in 690 nets.
   20:33:36 Took 227 seconds: repair_design -verbose
   20:33:43 [INFO DPL-0034] Detailed placement failed on the following 75 instances:
   20:33:43 [ERROR DPL-0036] Detailed placement failed.

So the repair does not run long: it stops. The router's 380 strip registers sit in the
input region, up to 1,145 um high in the west column, and 42 of their nets were routed
up the column, along the die's north margin and down a channel between lanes, where
there are no rows. The repair buffers a net along its route, and 75 of its buffers
landed in the channels and the margin, too far from any row for the legalizer. Those
detours also made the worst slews of ``base``: ``wire14623``, a ``sg13g2_buf_8`` that
the placement's repair put 3.1 mm from its driver ``u_router/g_strip[2].strip_llr[17]``,
saw 4.74 ns at its input at sign-off.

With the stray buffers moved into the strip by hand (in the profile script only), the
rest of the chain took: incremental global route 1.8 minutes (3,016 nets), setup and hold
repair 10.4 minutes, incremental global route 2.0 minutes (2,410 nets), and antenna
repair 3.5 minutes for its five rounds::

   [INFO GRT-0012] Found 460 antenna violations.
   [INFO GRT-0302] Inserted 331 jumpers for 263 nets.
   [INFO GRT-0015] Inserted 246 diodes.
   [INFO GRT-0009] rerouting 1430 nets.
   ...
   [INFO GRT-0012] Found 0 antenna violations.

The antenna repair and the incremental routes end within minutes once the buffers are
legal. No clock net lost its rule in these routes. The 40-minute incremental routes of
the earlier ECOs (``eco_pass2``, ``eco_incremental3``) are the other case: their logs
show the global router dropping the non-default rule of 17 and 37 clock nets
(``GRT-0273``, pclk and the APB register gates in the control region) after its
congestion rounds, on databases where the ECO had moved 720 cells by up to 365 um.

The strip's use in that route, counted from the guides at the channel between
``u_lane0`` and ``u_lane1``: 255 to 260 on Metal3 and 247 to 254 on Metal5 (291 and 354
tracks after the adjustments), and 25 to 28 nets on the north margin.

Fixes
^^^^^

* Strip repeaters by plan (``harq_strip_repeaters`` in ``flow/harq_top/strip.tcl``, after
  global placement): ``sg13g2_buf_4`` at most every 1,000 um along each strip net's path,
  in the net's own strip row (``doc/top_physical.rst`` derives the pitch). They are held
  fixed during the incremental placement of ``regroup.tcl`` and kept out of the regions.
* Input ports' nets are strip nets too. In the first placement with repeaters
  (``strip``), ``scan_en`` was left to repair, whose first buffer was placed 3.8 mm from
  the port in the middle of the strip and drove both columns: setup -3.31 ns at placement
  and -10.26 ns with 13,664 failing endpoints at the start of the repair after the tree.
  That run was stopped.
* The lane row is closed to the global router from 15 um above the lanes' south edge
  (``flow/harq_top/global_route.tcl``), and the repair after global routing reads
  sign-off's wire values.
* The route stage keeps its skips of the repair and the antenna repairs
  (``flow/harq_top.mk``) until a global route with the repeaters converges.

Runs
^^^^

``strip2`` (placement from ``base``'s ``3_2_place_iop``, scripts as committed with this
record): 3,630 repeaters on 891 of 901 strip nets. The placement's repair found the
strip already repeated::

   [INFO FLW-0048] strip repeaters: 3630 sg13g2_buf_4 every 1000 um at most on 891 of 901 strip nets
   [INFO RSZ-0038] Inserted 8318 buffers in 2128 nets.
   Took 282 seconds: repair_design -verbose -match_cell_footprint
   [INFO FLW-0042] setup at the slow corner: WNS -0.618 ns, TNS -22.877 ns
   cts: slow setup WNS -0.627 ns, TNS -67.690 ns, hold WNS 0.259 ns, TNS 0.000 ns

against 13,167 buffers and 19 minutes of repair in ``base``'s placement.

The global route of ``strip2`` did not converge. Its overflow sits at one place: the
south-west corner of ``u_lane0``, where every strip net from the west column turns into
the strip beside the ``u_cdc`` registers of the control region:

=================================== ======= ======= ======= ======= =======
overflow after congestion rounds     10      20      30      50      80
=================================== ======= ======= ======= ======= =======
Metal2 at 0.65, lane row closed      2,114   1,605
Metal2 at 0.65, lane row open        2,114
Metal2 at 0.5, lane row closed       572     445     305     253     187
=================================== ======= ======= ======= ======= =======

Each of these was stopped before its 100 rounds ended. A trial with 30 rounds and
``-allow_congestion`` (``strip3``, for the repair's figures) then began to drop the
trunk's rule to reduce congestion, which the specification does not allow::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_entry_net

and was stopped too. That is the route that the earlier ECOs met: congestion that the
rounds do not clear ends in the router taking the rule off clock nets.

The open and the closed row give the same overflow to the unit, so with the repeaters no
net wants the way round any more and the closure costs nothing; the corner binds. About
three quarters of the overflow after ten rounds is on global-route cells that the lane
covers (capacity 0) at the corner.

Why the corner binds. The plan puts the first repeater of a net from the west column on
its run down the column, at the driver's x (209 repeaters stand in the strip rows
between x = 280 and 470 um), and deals the nets out over all 52 strip rows. So every
one of those nets, with its repeater's pins, comes down through the corner and then
spreads over the strip's height, beside the ``u_cdc`` registers at the control region's
north-east corner. Keeping more of Metal2 (an adjustment of 0.35, 65% of the tracks)
brought the overflow to 189 after 10 rounds, 131 after 20, and then held between 110 and
126 from round 30 to round 60, so it does not converge either; it was stopped there. The next change is to the plan, not to the router: the
first repeater at the strip's mouth east of the column, and the column's nets in the
strip's upper rows.

Figures at global route
^^^^^^^^^^^^^^^^^^^^^^^

============================ ====================== ==================== =======================
figure                       ``base``               ``strip_prof``       ``strip2``
============================ ====================== ==================== =======================
scripts                      8bc4476                1bfcc99              5d43a12 and this record
strip repeaters              none                   none                 3,630
slew pins over 0.8 ns (slow) 3,497                  2,498 (platform RC)  not reached
capacitance pins             31                     5 (platform RC)      not reached
antenna nets                 440                    460, 0 after repair  not reached
overflow                     0, 42 nets round lanes 0, the same route    110 after 50 rounds
setup WNS / TNS, slow (ns)   -1.076 / -182.7        -0.604 / -19.8       not reached
hold WNS (ns)                -1.711 (slow)          -1.388 (platform RC) not reached
repair after global routing  skipped                DPL-0036 after 227 s not run
============================ ====================== ==================== =======================

``base``'s figures are from ``route_report.tcl`` on its ``5_1_grt`` with sign-off's wire
values; its hold miss is the test-control path of that run's flow SDC, since corrected.
The ``strip2`` placement and tree (above) are the only figures of the new plan so far.

Not run: the repair after global routing and the antenna repair on the repeated strip,
and detailed routing, since no global route with the repeaters converged in this pass.
The route stage of ``flow/harq_top.mk`` keeps its skips. Since a placement with the
repeaters does not route, the repeaters, the closed lane row, the Metal2 setting and the
report at global route were taken out of the flow again (commit 2d1f34c), so that
``make top-route`` rebuilds the routed record's database. Three repeaters were removed by the setup repair ahead of detailed
placement (``UnbufferMove``), which the plan does not forbid.

ECO after routing: the clock rule nets held out of the detailed route
---------------------------------------------------------------------

The port-register skew ECO (``make top-port-skew``) puts three clock buffers in front of
three early port registers and routes six nets again. Its earlier runs (above) left 16
trunk and tree nets open that it had not touched. The cause is the lane's
(``runs/lane_route.rst``, ECO section): the detailed router reads back every net on a
non-default rule, holds the pin access that it tapered to the default width to the
rule's spacing, and rips those nets up where it sees the markers it made. On the routed
top with its six changed nets, the first iteration read::

   [INFO DRT-0199]   Number of violations = 1387.
   Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
   Metal Spacing      853    314     94     57     47

The router ended at no marker, but with ``clk``, ``clk_trunk_main_3_net`` and 14 more
trunk and tap nets in two or three pieces each (``flow/common/net_opens.py`` on that
``portskew`` database). In ``clk_trunk_main_3_net`` a 358 um Metal5 run was gone and a
piece of Metal4 and Metal5 was put in near one end only.

The ECO scripts now hold those nets out of the detailed route with
``flow/common/eco_hold.tcl``: 741 nets at the top (the trunk, the taps and the tree
builder's nets on ``CTS_NDR_*``), 18,131 shapes. ``eco_port_skew.tcl`` does so around its
detailed route, and ``eco.tcl`` around each of its two (after the repair and after the
router's antenna repair). ``eco.tcl`` also routes again only the nets of new, resized
and moved cells, where it used to route every signal net again. Both make rules trace
every net of the result and fail on an open.

Results of ``eco_port_skew.tcl`` on the third pass's routed top,
as the ``portskew_ndr`` variant, 3 threads:

=============================== ======================== ==========================
figure                          ``portskew`` (earlier)   ``portskew_ndr``
=============================== ======================== ==========================
router markers, first iteration 1,387                    89
router markers at the end       0                        2 (see below)
open nets (``net_opens``)       16 clock nets            0 of 57,721 nets
held nets after the route       not held                 741, none changed
trunk report segments           not run                  the same 514 as ``base``
sign-off routing check          not run                  pass, 4 of 4 items
=============================== ======================== ==========================

The two markers left are of the lane's kind: a held pin-access piece and the Via1 of an
untouched signal net (``u_descrambler/net11312``, ``u_apb_regs/_1554_``), which passed
the routing check in ``base`` and do again in ``portskew_ndr``. The trunk report gives
the same 82 faults as on ``base``, from the route stage. The ECO took 27 minutes with
its report and GDS steps (15 of them in the detailed route, 6 of those in pin access).

The run printed the three registers' clock arrivals after the route at 3.08 ns, against
4.78 ns before: taking the held nets' pins off drops their extracted parasitics from the
timer, so the trunk read as wires without delay. The script now prints the arrivals
before the route; apart from that line it is the script that ran.

Not run: sign-off's clocks check of ``portskew_ndr`` (the port-register skew that the
buffers are for), and its timing, DRC, LVS and antenna checks. ``eco.tcl`` with the
touched-net route and the hold was not run at the top: its repair of about 2,200 cells
takes most of an hour, and its plain global route of the touched nets, which guides only
nets without wires, is untried at that size.

Port-skew ECO signed
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/harq_top.toml -D variant=portskew_ndr --record`` (configuration
of commit 28c062b, lane views of run 5): 25 checks pass, among them clocks (port-register
skew 0.391 ns against 0.5; the base record read 0.522 ns), routing, DRC, LVS, IR drop and
gate-level simulation. Setup (-0.785 ns), hold (+0.001 ns), slew, capacitance and
antennas read as in the base record, since the ECO touched only three clock buffers and
their nets. The command failed the clocks check only because the pending row
``harq_top:clocks`` no longer had anything under it; the row is removed. The variant's
folder was then renamed ``portskew``, the name that ``make top-port-skew`` gives it, and
``flow/variants.mk``, ``signoff/harq_top.toml`` and ``make signoff`` now name it as the
top's database of record.

Fifth pass: the lane row closed and a repair after global routing of our own
----------------------------------------------------------------------------

The second pass's tree (``4_cts`` of ``base``, flow of commit 8bc4476, lane views of run 5)
was routed again as variant ``rr1`` with the route stage of commit 739b3f3: the lane row
closed to the global router above the lane pins, our own repair after global routing
(``flow/harq_top/route_repair.tcl``) and the stock antenna repair after detailed routing,
on 4 threads.

Global routing converged with the row closed (0 overflow after 8 extra rounds), so the 42
strip nets that ran round the lanes now come down their column. The repair then ran
without a stop, in 26 minutes for the whole stage, pin access included::

   top_route_repair: global route, slow setup WNS -1.024 ns, TNS -181.404 ns, hold WNS -1.710 ns
   top_route_repair: global route, 3611 slew, 2 capacitance misses
   top_route_repair: 1940 places with new or resized cells, 30809 cells locked
   top_route_repair: after slew and capacitance repair, 408 slew, 0 capacitance misses
   top_route_repair: after timing repair, slow setup WNS 0.047 ns, TNS 0.000 ns, hold WNS 0.309 ns
   top_route_repair: after the second timing repair, slow setup WNS 0.102 ns, TNS 0.000 ns, hold WNS 0.309 ns
   top_route_repair: after antenna repair, fast setup WNS 3.359 ns, TNS 0.000 ns, hold WNS 0.097 ns
   top_route_repair: after antenna repair, 366 slew, 0 capacitance misses
   top_route_repair: 0 antenna nets left at global route

The antenna repair at global route found 252 nets and ended with none after four rounds
(221 jumpers, 100 diodes); no diode went on a clock net. Detailed routing reached 0
violations, and the antenna check after it found 53 nets, then 1, then none (75 diodes,
each round followed by an incremental detailed route). The route stage took 1 hour 34
minutes on 4 threads, against 45 minutes without the antenna rounds.

``signoff run signoff/harq_top.toml -D variant=rr1 --only
parasitics,electrical,slack,antenna,routing,clocks`` on the finished database:

=============================== ======================== ==========================
figure (sign-off)               ``base`` (second pass)    ``rr1`` (same tree)
=============================== ======================== ==========================
setup, func, slow               -0.785 ns, 145 endpoints -0.059 ns, 4 endpoints
hold                            +0.001 ns                +0.069 ns
slew over 0.8 ns, slow          4,051 pins               622 pins
slew over 0.8 ns, typical       999 pins                 78 pins
slew over 0.8 ns, fast          189 pins                 12 pins
capacitance over the limit      54 pins                  none
antenna nets over the ratio     440                      none
routing check                   pass                     pass
port-register skew              0.522 ns                 0.575 ns
=============================== ======================== ==========================

Of the 622 slow-corner slew pins, 115 are lane outputs and most of the rest sit on the
same nets (the first buffer and the diode behind each output). The lane views of run 5
give every lane output the port net inside the lane as pin capacitance (up to 0.40 pF,
``rd_rsp_data``), because the lane's output buffers stood up to 790 um from their pins,
and the top cannot buffer inside the lane. The lane now places its port buffers at the
pins (``runs/lane_route.rst``, run 11). The worst pin off the lane nets is a read-out
cache net (``u_readout/u_cache/wire8479``, 1.81 ns), which detailed routing lengthened
past the repair's 20% margin. The port-register skew is what the port-skew ECO takes up
after the route stage.

Third top pass: the top built again from synthesis
---------------------------------------------------

The top was built again from synthesis with ``make top-final top-port-skew`` (flow of
commit b039f4a, 4 threads) on the RTL with the read-out's shared staging (commit 56b8ae6),
the balanced scan chains, the port buffers held during the incremental placement, and the
route stage of the fifth pass above. The lane views are still those of run 5, so that the
top changed in one respect at a time; the lane of record (run 11) has its port buffers at
the pins, and its views are not read yet.

Stage times: synthesis 47 s, floorplan 44 s, global placement 112 s, resize 23 minutes,
detailed placement 4.5 minutes, tree 5.5 minutes, global route with repair 19 minutes,
detailed route with three antenna rounds 91 minutes, finish 4.5 minutes, 2 hours 30
minutes in all. Figures along the way::

   [INFO FLW-0084] 263 port buffers held in place
   [INFO FLW-0042] setup at the slow corner: WNS -1.443 ns, TNS -1099.114 ns
   cts: slow setup WNS -0.628 ns, TNS -12.256 ns, hold WNS 0.254 ns, TNS 0.000 ns
   balance: top registers 5.671 to 6.585 ns over 9600 pins
   top_route_repair: global route, slow setup WNS -1.645 ns, TNS -325.846 ns, hold WNS 0.196 ns
   top_route_repair: global route, 2140 slew, 3 capacitance misses
   top_route_repair: final, slow setup WNS 0.106 ns, TNS 0.000 ns, hold WNS 0.308 ns
   top_route_repair: after antenna repair, 303 slew, 0 capacitance misses
   top_route_repair: 0 antenna nets left at global route

Detailed routing reached 0 violations, and the antenna check after it found 36 nets (49
diodes), then 2, then none. The scan chains are stitched at 2,692 to 2,694 flops on
``clk`` (1,098 on ``pclk``), and ``scripts/scan_top.sh`` on the routed netlist with the
lane views' netlist shifts through all eight (19,946 flops, 208 s).

Sign-off's timing, electrical and antenna checks on ``base`` (``--only
parasitics,slack,electrical,antenna``): setup and hold pass in every mode and corner, no
net breaks an antenna rule, capacitance passes, and 473 pins are over the slew limit at
the slow corner (95 typical, 20 fast). 297 of the 473 are on nets to and from the lanes:
the run 5 views give the lane's inputs up to 0.34 pF and its outputs up to 0.40 pF of pin
capacitance, the worst at ``u_lane3/rd_req_tag[6]`` (3.00 ns). The other 176 are nets that
detailed routing lengthened past the repair's 20% margin, the diodes that the antenna
repair after detailed routing added, and ``scan_out[0]``.
(Corrected in the fourth pass below: the worst of these, ``rd_req_tag[5]`` and ``[6]`` of
every lane, hang on one shared tie-low over 6,200 um of wire, not on the views' pin
capacitance.)

The port-skew ECO then put 11 clock buffers in front of the port registers that were
early and routed 19 nets again with the clock-rule nets held (0 opens in 65,206 nets).
``signoff run signoff/harq_top.toml --record`` on it (configuration of commit 4c38122)
says SIGNOFF OPEN: 28 checks pass, among them slack (setup +0.267 ns, hold +0.074 ns at
the fast corner, every mode), clocks (port-register skew 0.428 ns against 0.5), antennas,
capacitance, DRC, LVS, IR drop (0.21%), routing, bench (``bench_readout_cycles`` 680),
coverage (99.2% and 98.7%), mutants (29 of 30, 16 of 20) and gate-level simulation. Open
under pending rows: electrical (473 slew pins at the slow corner, as on ``base``) and
levels (the lane views read are run 5's, whose record predates the window change).

Fourth top pass: the views of lane run 11
------------------------------------------

The top was built again with ``make lane-views top-final top-port-skew`` (4 threads) on the
views of lane run 11, with ``ROUTE_SLEW_MARGIN`` 35 for the repair after global routing
(``flow/harq_top/config.mk``; placement keeps 20). Synthesis reran because the lane's
Liberty views changed, and the rest followed. A trial that scaled the wire capacitance of
that repair by 1.2 (from the third pass: nets above 150 fF carried 1.33 times the
global-route estimate in sign-off's extraction, nets above 30 fF 1.21, median 1.00) started
the repair from -3.461 ns (TNS -3,743 ns, 2,856 slew pins) and changed 3,146 places in its
first round; it was stopped and the route stage run again without it.

Stage times: resize 18 minutes, detailed placement 4 minutes, tree 9 minutes, global
route with repair 20 minutes, detailed route with its antenna rounds 98 minutes, finish 5
minutes. Figures::

   top_route_repair: global route, slow setup WNS -2.183 ns, TNS -1180.703 ns, hold WNS 0.112 ns
   top_route_repair: global route, 2046 slew, 2 capacitance misses
   top_route_repair: final, slow setup WNS -0.001 ns, TNS -0.002 ns, hold WNS 0.318 ns
   top_route_repair: final, 9 slew, 0 capacitance misses
   top_route_repair: after antenna repair, 39 slew, 0 capacitance misses
   top_route_repair: 0 antenna nets left at global route

Detailed routing reached 0 violations; the antenna check after it found 42 nets, then 2,
then none. The port-skew ECO of commit 3bfbb2f put 5 clock buffers in front of early
read-out port registers. Sign-off's slack, electrical and clocks checks on that
``portskew`` (``--only slack,electrical,clocks``, no record):

=============================== ======================== ==========================
figure (sign-off)               third pass (record)      fourth pass, ``portskew``
=============================== ======================== ==========================
setup, slow                     +0.267 ns                -0.170 ns, 119 endpoints
hold, fast                      +0.074 ns                +0.087 ns
slew over 0.8 ns, slow          473 pins                 238 pins
port-register skew              0.428 ns                 0.415 ns
clocks check                    pass                     pass (skew 0.701 ns,
                                                         latency 4.90 ns)
=============================== ======================== ==========================

The setup miss runs from ``u_lane0/rd_rsp_tag[3]`` into the read-out cache's words. The
worst slew pins are not the lane's pin capacitance, as the third pass's record had read
them: ``rd_req_tag[5]`` and ``[6]`` of all four lanes (3.40 ns) hang on one tie-low,
``tie_shared_1003`` beside lane 0, over 6,200 um of wire. ``ties.tcl`` shares a tie among
up to eight constant pins in placement order, keyed by the load instance's origin, so the
eight constant tag pins of the four lanes fell to one tie. The rest are strip registers,
nets lengthened by detailed routing and the antenna diodes after it, and ``scan_out[0]``.

The port-skew ECO (``flow/harq_top/eco_port_skew.tcl``) was then extended to split every
tie whose loads lie more than 100 um apart in x (one tie for each 100 um, beside its loads)
and to repair slew, capacitance, setup and hold on sign-off's extraction with the clock
nets as built, before the clock buffers go in. On the fourth pass it split 5 ties (9 new,
the lane tag tie into 4) and repaired on the old wires::

   eco_port_skew: before repair, slow setup WNS -0.171 ns, TNS -6.355 ns, hold WNS 0.311 ns
   eco_port_skew: before repair, 232 slew misses
   eco_port_skew: after repair, extracted nets unchanged, slow setup WNS 0.073 ns, TNS 0.000 ns, hold WNS 0.311 ns
   eco_port_skew: after repair, extracted nets unchanged, 67 slew misses
   eco_port_skew: 5 buffers, 301 cells more, 547 nets to route again

Its first run stopped in the placement check (``DPL-0033``: the moved old ties were held
locked off the site grid). Its second routed with no marker left but the held one, and
``net_opens`` found five read-out nets open and one unrouted: the repair had swapped the
inputs of cells that neither moved nor changed size, so their nets were not routed again.
The ECOs now route again every net whose pins changed (``eco_net_pins_snapshot`` in
``flow/common/eco_hold.tcl``). The third run ended with 0 opens in 65,828 nets, but a
sign-off run with ``--record`` on it, stopped before it ended so that no record was
written, read it far worse than before the ECO:

=============================== ========================== ==========================
figure (sign-off)               ``portskew`` before        with the tie split and
                                (port skew only)           repair
=============================== ========================== ==========================
setup, slow                     -0.170 ns, 119 endpoints   -2.646 ns, 2,151 endpoints
slew over 0.8 ns, slow          238 pins                   499 pins
capacitance                     pass                       4 pins (up to 382 fF)
antennas                        not run                    66 nets (ratio up to 311)
=============================== ========================== ==========================

The worst paths run through the repair's new ``sg13g2_buf_1`` repeaters, each driving 250
to 290 fF of its new route (1.2 to 1.7 ns a stage): the ECO's own global route of the
unwired nets does not close the lane row to the router as the route stage does
(``flow/harq_top/global_route.tcl``), and no antenna repair follows it. The repair was
taken out of the ECO again; the tie split stays (its nets are short), not yet run on its
own. That stopped run emptied ``build/signoff/harq_top``, so the third pass's record stands
in ``runs/signoff.csv`` only, and its ``portskew`` database was replaced by the fourth
pass's. The top of record stays the third pass.

``ties.tcl`` now takes each constant pin's own place and closes a group of up to eight
once a pin lies over 100 um from the group's first. Run alone on the fourth pass's placed
top (``harq_share_ties`` on ``3_place.odb``), it made 1,023 shared ties of the 1,004, and
the widest tie net spans 125 um (width plus height of its pins' box). The top has not
been built with it.

Fifth top pass: ties shared by pin (not on record)
--------------------------------------------------

The top was built again from placement (``make top-final top-port-skew``, 4 threads, flow
of commit 45829dd) on the views of lane run 11, with ``ties.tcl`` sharing a tie only among
constant pins within 100 um of each other (commit fd3ac56): 8,028 tie pins on 1,024
shared ties. Synthesis and floorplan stood. Stage times: resize 22 minutes, detailed
placement 5, tree 7, global route with its repair 21, detailed route with five antenna
rounds 2 hours 38 minutes, finish 5; the port-skew ECO about 20 minutes. Figures::

   top_route_repair: global route, slow setup WNS -1.830 ns, TNS -1205.376 ns, hold WNS 0.091 ns
   top_route_repair: global route, 2042 slew, 0 capacitance misses
   top_route_repair: final, slow setup WNS 0.101 ns, TNS 0.000 ns, hold WNS 0.307 ns
   top_route_repair: final, 1 slew, 0 capacitance misses
   top_route_repair: 0 antenna nets left at global route

Detailed routing reached 0 violations in 7 passes (28,548 after the first). The antenna
check after it then found 4 nets, and after each of the next four rounds one net was
left that the repair did not clear. The port-skew ECO split 26 ties whose loads still
lay 100 to 137 um apart (32 ties more) and put 2 clock buffers in front of early
read-out registers. Sign-off's ``--only slack,electrical,clocks,antenna,routing`` on
``portskew`` (``build/signoff/top5_sub``, no record):

=============================== ========================= ============================
figure (sign-off)               third pass (record)       fifth pass, ``portskew``
=============================== ========================= ============================
setup, slow                     +0.267 ns                 -0.076 ns, 4 endpoints
hold, fast                      +0.074 ns                 +0.054 ns
slew over 0.8 ns, slow/typ/fast 473 / 95 / 20 pins        220 / 47 / 26 pins
antennas                        pass                      2 nets (ratio 250 and 228)
clocks, routing                 pass                      pass
=============================== ========================= ============================

The worst setup path runs from ``u_lane3/st_idle`` (a lane output) to
``u_llr_in/done_slot[2]``. The worst slew pins are now read-out cache repeaters
(``u_readout/u_cache/wire21312``, 2.27 ns) and ``scan_out[0]``; the shared tie of the
lanes' tag pins is gone from the list. The two antenna nets are the one that the route
stage's repair left (``u_readout/net22975`` into the ``u_derive_gate`` clock gate's
scan enable, Metal4) and a read-out cache net (Metal3). The pass is not on record: its
verdict would be SIGNOFF FAIL (slack, antenna) against the third pass's OPEN.
