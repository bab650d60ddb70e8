Lane: clock tree, routing, GDS and the first full sign-off run
==============================================================

The lane went from global placement to GDS in one flow run (``make lane-final``, 8
threads), with scan flops stitched by location, shared tie cells and the clock tree
repaired against the SDC read again with the built tree.

First route: stopped after detailed routing
-------------------------------------------

Detailed routing converged to no violations, but the stock antenna repair that follows it
found 11 nets over the ratio and could not place its diodes::

    [INFO GRT-0012] Found 11 antenna violations.
    [ERROR DPL-0036] Detailed placement failed.

Fill cells were placed before detailed routing (a hook of ours), so no site was left for
a diode. Fill now goes in after routing, as in the stock flow, and the second run routed
with no violations and no antenna faults::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Clock tree
----------

From ``make lane-final`` (clock report, late rising arrivals with the end-of-life
derate):

============================ ============ ============ ======== ============
database                     corner       insertion    skew     sink slew
============================ ============ ============ ======== ============
``4_cts`` (estimates)        slow         1.94-2.33 ns 0.38 ns  0.19 ns
``6_final`` (flow's SPEF)    slow         1.98-2.53 ns 0.56 ns  0.71 ns
``6_final`` (flow's SPEF)    fast         0.88-1.37 ns 0.49 ns  0.65 ns
============================ ============ ============ ======== ============

The routed tree has a leaf net of window entry 7 that runs round a bank, which leaves
six of its seven flops with slow edges (0.78 ns at the slow corner), and one buffer of
the bank 0 subtree drives 16 loads against the kit's limit of 8.

Full sign-off of the routed lane (before the ECO)
-------------------------------------------------

``signoff run signoff/harq_lane.toml`` on the flow's ``6_final`` (``-D variant=base``
today). Passed: lock, design, size, structure, crossings, antenna, grid, placement,
equiv, bench, LVS, power, parasitics, corners, macros, constrained, exceptions, SDC
and RTL. Failed:

============ ================================================================================
check        figure
============ ================================================================================
slack        setup -1.92 ns at the slow corner (func), 135 of 5,204 endpoints, the worst from
             the window's hit flags to the input queue's clock gates
electrical   318 pins over the 0.8 ns slew at the slow corner (worst 2.2 ns in the window),
             4 over capacitance, one clock buffer with fanout 16
clocks       sink slew 672 ps at the typical corner against 150 ps, 9 of 2,312 pins
============ ================================================================================

Sign-off extracts with the kit's OpenRCX rules and 20 ohm on each via, where the flow's
own estimate uses 2 ohm. The flow's SPEF gave -1.25 ns on the same database, so the
repair that the flow did against its own estimates left the lane 1.9 ns short.

Timing ECO
----------

``make lane-eco`` (``flow/harq_lane/eco.tcl``) reads the routed lane with sign-off's
SPEF of each corner, splits the two clock nets above, repairs slew, capacitance, setup
and hold, legalizes the new and resized cells with the others locked, and routes the
changed nets again. It is written as the fill stage of the ``eco`` variant, from which
the stock report and GDS steps run, and sign-off reads that variant.

The first try moved every neighbour in legalization (3,193 nets to route again), and the
incremental global route then dropped the non-default rule of four clock nets, the first
tree level among them (``GRT-0273``). Locking the unchanged cells and 100 congestion
iterations in the incremental route kept the rule, but the detailed router still
rerouted the first tree level and left ``clk`` and ``clknet_0_clk`` in two pieces each
(sign-off LVS: 2 opens, and four minimum-area faults on the stubs). The ECO now routes
the whole lane again after its changes.

The repair itself worked against sign-off's SPEF: 2 clock nets split (one for fanout),
42 cells more, and the slow-corner setup went from -1.92 to +0.12 ns with the old wires'
parasitics. Routing the lane again undid most of it:

======================= ============== ============== =========== ============= ==========
database                setup (slow)   hold (fast)    slew pins   clock slew    LVS, DRC
======================= ============== ============== =========== ============= ==========
``base`` (flow)         -1.92 ns       +0.057 ns      318         672 ps        pass, pass
``eco``, incremental    -1.75 ns       -0.006 ns      85          not read      2 opens
``eco``, routed again   -1.82 ns       -0.036 ns      151         156 ps        pass, pass
======================= ============== ============== =========== ============= ==========

(slew pins over 0.8 ns at the slow corner; clock slew at the typical corner against
150 ps). The worst setup path is the window's hit flag loop
(``u_window/entry_hit[7]`` to itself), and the worst slews are on the lane's input pin
nets (``input2834`` and the antenna diode beside its gates, 2.9 ns), where the input
buffer drives a long net after routing.

Sign-off of the ``eco`` variant (``signoff run signoff/harq_lane.toml --record``):
25 checks pass, among them LVS, DRC, antenna, IR, equivalence, gate-level simulation,
coverage and mutants. Slack, electrical and clocks fail with the figures above, and are
listed in ``signoff/pending``. ``runs/signoff.csv`` holds the figures.

What this leaves. A repair after routing cannot hold its gain while the lane is routed
again with different parasitics, and the incremental route breaks the first clock level.
The flow's repair stages need estimates that match sign-off's extraction (the via
resistance above), so that the tree and route stages repair the right paths, and the ECO
then needs to reroute only the changed nets without touching the non-default-rule nets.
Neither was done in this pass.

The flow and ECO of these runs are at commit 3387709. The hook scripts have since called
``repair_timing`` directly with the same margins, where these runs used the flow's own
wrapper of it, which also passes the platform's footprint setting.

Second pass: estimates at sign-off's corners, incremental ECO
-------------------------------------------------------------

Sign-off scales the kit's extracted capacitance by 1.12 at the slow corner and 0.88 at
the fast one. On the first routed lane the flow's own SPEF and sign-off's had the same
resistance and unscaled capacitance, so the 0.6 ns between the flow's final report
(-1.21 ns) and sign-off (-1.82 ns) was that scaling; the rest of the gap to the global
route estimate came from the 2 ohm vias of the platform's estimate and from detours in
detailed routing. ``flow/common/rc_signoff.tcl`` now gives the tree and global-route
repairs both corners as sign-off times them, and the setup margin went from 0.1 to
0.3 ns. On the first lane's global-route database the estimate moved from -0.68 to
-0.90 ns with it.

The lane was run again from the floorplan (run 3 of this pass, flow of commit 8bc4476 but
for the ECO's later clock-driver rule; run 5 with the flow of commit 731058e):

=============================== ============== ============= ============ ================
database                        setup (slow)   hold          slew pins    clock sink slew
=============================== ============== ============= ============ ================
``base``, flow's final report   -0.92 ns       not read      not read     0.73 ns (slow)
``base``, sign-off's SPEF       -1.296 ns      +0.070 (fast) 238          not read
``eco``, before rerouting       +0.160 ns      +0.070 (fast) 59           not read
``eco``, sign-off (subset)      -0.891 ns      +0.040        87           691.6 ps (typ)
=============================== ============== ============= ============ ================

The ECO now reroutes only the nets of new, resized and moved cells (365 nets), and
detailed routing converged to no violations. Sign-off's routing and LVS checks still
found ``clk`` and ``clknet_0_clk`` in two pieces each: the repair had resized the root
buffer, so both first-level nets were routed again, and the detailed router did not
join them on their rule. The ECO now leaves every clock net and the cell that drives it
as built. The worst setup path after the ECO is still the window's hit-flag loop
(``entry_hit[3]`` to itself, about 30 stages through ``u_window``, ``u_ctrl`` and
``u_in``), where five of the stages drive 90 to 260 fF of wire.

The 0.73 ns clock edges come from one gated window entry whose leaf net spans 340 um
round a bank. ``cts.tcl`` now gives the far half of any leaf net that spans over 250 um a
buffer of its own (38 nets on this lane) and splits buffers with over 8 loads (2). The
run with these (run 4) stopped in global routing: the incremental route after the stock
repair took 44 minutes, and the next one, after antenna repair, dropped the rule of the
first clock level (``GRT-0273`` on ``clknet_0_clk``). It was stopped. The lane's route
stage now skips the stock repair after global routing, as the top's does, and leaves
timing to the ECO (run 5).

None of these lanes replaced the one of commit 3387709 in the lane views that the top
reads: each of them failed LVS, lost the first level's rule or was not finished, so the
views and the lane's sign-off record are still those of the first pass.

Third pass: the flow's own lane is the one the top reads
--------------------------------------------------------

Neither ECO variant gave a lane that could replace the flow's own (the first level
opened, or the gain was lost on rerouting), and the top read the first pass's lane
views, whose database was gone, so no run of the lane judged the GDS that the top
merged. The lane views now come from the flow's own routed lane: the ``base`` variant of
run 5 (flow of commit 731058e). ``flow/variants.mk`` names that variant for the views,
the flat checks, the scan simulation and ``make signoff``; the ECOs stay as their own
targets.

``signoff run signoff/harq_lane.toml --record`` (variant ``base``, configuration of
commit 8027b46): **SIGNOFF OPEN**, 26 checks pass, among them routing, antenna, DRC,
LVS, parasitics, clocks, IR drop, equivalence, gate-level simulation, coverage (99.4%
of lines, 99.3% of branches) and mutants (30 of 30, control 20 of 20). Open:

=============================== ==========================================================
check                           figure
=============================== ==========================================================
setup, slow corner              -1.337 ns, 36 of 5,204 endpoints (11.05 ns in all)
hold, slow / typical / fast     +0.164 / +0.090 / +0.031 ns (both modes)
clock sink slew (typical)       132.9 ps against 150
slew over 0.8 ns                222 pins (slow), 71 (typical), 5 (fast)
capacitance                     10 pins (slow), worst ``input2868`` 400 fF against 300;
                                SRAM ``A_DOUT`` 94 fF against 64 (typical)
IR drop                         0.11% (VDD), 0.10% (VSS), against 1.2%
=============================== ==========================================================

Where the setup goes. The worst path runs from ``u_window/entry_hit[2]`` through 27
stages (the hit, the merge checks, the read arbiter in ``u_ctrl`` and back) to the
enable of entry 4's clock gate. Two things add up on it:

- The clock gate is clocked early. Its clock pin sits three buffers below the root and
  sees the edge at 0.82 ns; the launching flop sees it at 2.17 ns, behind six delay
  buffers that the tree builder put at the root of the register tree to match the
  flops behind the gates. The gating check loses those 1.34 ns.
- The data path takes 9.25 ns, 0.75 ns of it on the 341 fF enable net from
  ``u_window/_11752_`` at (1,089, 518) um to the gate at (854, 654) um.

A probe of the routed lane with sign-off's SPEF (slow corner) gives the worst setup
slack launched from, and captured at, the registers behind each gate:

=============================== =================== ==========================
registers behind the gate       launched from (Q)   captured at (D)
=============================== =================== ==========================
``u_window`` entries 0 to 7     +0.32 to +0.52 ns   -0.29 to +0.11 ns
``u_in`` entries 0 to 2         +5.30 ns            +2.22 ns
bank pipelines 0 to 3           +1.98 to +4.41 ns   +0.32 to +0.62 ns
=============================== =================== ==========================

The 36 failing endpoints of that run, by kind (slow corner, from the run's
``timing/func/slow_1p08V_125C/sta.tsv``):

=========================================== ========== ===================
endpoint                                    count      worst
=========================================== ========== ===================
window entries' clock gate enables          8          -1.337 ns
``u_in`` entries' and head clock gate        4          -0.865 ns
bank 0 clock gate enable                    1          -0.266 ns
``entry_hit`` flags (the loop itself)        8          -0.316 ns
window entries' data from the compute stage 11         -0.293 ns
input ports into ``u_in`` (``upd_*``)        4          -0.463 ns
=========================================== ========== ===================

Taking the deep ``take`` off the clock gates' enables (a gate opened by the entry
that the head targets, and a hold on the registers when the head does not move)
would remove the 1.34 ns early-clock penalty from the first three rows, but the
others would still miss by up to 0.46 ns, so the change alone does not close the lane.

So a later clock at the window's gates cannot help: the entries have no slack on
either side. For the ``u_in`` gates (-0.87 and -0.63 ns on their enables) a later clock
would; it was not tried. The banks take the lane's four corners, and the logic sits in
a 1,700 x 242 um band between them and a 110 um column; ``u_window``'s cells spread
over 1,480 um of the band (10th to 90th percentile), since every entry reaches all four
banks. The loop therefore needs a change of the window (the clock gate's enable taken
from registered state, with a hold on the entries' registers, or the hit logic
pipelined), which the freeze allows with this record as its reason. It was not made in
this pass.

The slew misses sit on nets that routing made longer than the estimates after the tree:
the worst is an input buffer (``input2868``) that drives 400 fF to ``u_in/pin_over[3]``.
The route stage has no repair after global routing (see run 4 above), and ``cts.tcl``
repairs timing but not slew after its clock-net splits.

Trials after the third pass's record (not adopted)
--------------------------------------------------

Both started from run 5's placed lane (``3_place.odb``) as variants of their own, with a
copy of ``cts.tcl`` changed as below, and were judged at global route (flow's metrics of
``5_1_grt``, the repair after global routing skipped as in the lane's route stage):

================================================== =========== ============ ===========
trial                                              setup after setup at     slew pins
                                                   the tree    global route at global
                                                                            route
================================================== =========== ============ ===========
run 5 ``base`` (as recorded)                       +0.259 ns   -0.760 ns    172
``repair_design`` (20% margins) after the splits   +0.190 ns   -0.758 ns    104
the same and a setup margin of 1.5 ns              +0.603 ns   not reached  not reached
================================================== =========== ============ ===========

(slow corner)

The first trial takes 40% of the slew misses off at global route and leaves setup
where it was, so it would serve the lane's electrical check but not its setup. In the
second, repair after the tree reached only +0.603 ns of the 1.5 ns asked (RSZ-0062) and
left hold at -0.040 ns, and the global route stage's antenna repair and the incremental
route after it had not ended after 35 minutes, as in run 4; it was stopped. Neither
change is in the committed flow, whose lane is the recorded one.

The first trial was then taken to GDS (run 6: the committed ``cts.tcl`` with that
``repair_design``, route stage as committed; 22 minutes from the tree to GDS on 8
threads). Detailed routing converged to no violations. A sign-off subset (``--only
slack,electrical,clocks,antenna,routing``, no record) against run 5's record:

=============================== ===================== =====================
figure                          run 5 (recorded)      run 6
=============================== ===================== =====================
setup, slow                     -1.337 ns (36)        -1.284 ns (44)
hold, slow / typical            passes                -0.056 / -0.098 ns
                                                      (10 / 113 endpoints,
                                                      window entries' scan
                                                      inputs)
clock sink slew (typical)       132.9 ps              468.4 ps (4 pins,
                                                      ``u_in/head_slot_q``)
slew pins over 0.8 ns (slow)    222                   148
capacitance pins (slow)         10                    2
antenna, routing                pass                  pass
=============================== ===================== =====================

It trades the slew misses for hold misses and a broken clock edge, so it was not
adopted: the flow is back at run 5's ``cts.tcl``, and the lane of record and its views
are run 5's.

Fourth pass: repair after global routing, and the new window
-------------------------------------------------------------

Why the stock repair did not end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stock route stage was profiled on run 5's clock tree (``4_cts.odb``) as a variant of
its own (``grtprof``, 4 threads, flow of commit 1bfcc99). Global routing took 150 s,
``repair_design`` 9 s and its incremental route 16 s, and ``repair_timing`` 37 s (25
hold buffers). The detailed placement that follows the timing repair then moved
nearly every cell::

    Total cells:                   21510
    total displacement      56353.6 u
    average displacement        2.6 u
    max displacement          113.7 u

so every net touched a moved cell, and the incremental route that was meant for a few
dozen nets routed most of the lane again, one net at a time. It had not ended after 20
minutes and was stopped. Neither congestion (no overflow after the first route), the
clock nets nor the antenna repair were the cause.

Fix
~~~

``route_repair.tcl`` replaces the stock repair (``POST_GLOBAL_ROUTE_TCL``, with
``SKIP_INCREMENTAL_REPAIR`` and ``SKIP_ANTENNA_REPAIR`` set in ``config.mk``). Each
round records the cells, repairs, locks every cell further than 15 um from a new or
resized one, legalizes and routes the changed nets incrementally. The rounds are slew
and capacitance (20% margins), setup and hold twice, and a last slew pass. Clock nets
and their buffers stay as built, so no net on a clock rule is routed again.

Three versions were tried on the way:

- Locking every unchanged cell: a resized cell on the worst path went 386 um away and
  cost 1.5 ns.
- Antenna diodes after the timing rounds (``repair_antennas``): they took 0.6 ns back
  from the window's nets. Put first, the slew repair after them stopped with
  ``EST-0104`` (inconsistent parasitics state). Antennas are therefore repaired after
  detailed routing, as in the stock route step, which run 5 passed with.
- ``place2`` below, with read-data registers at the pins.

The read-data registers are placed at their SRAM pins after global placement
(``read_registers.tcl``), one row outside the halo, because the kit's ``A_DOUT`` limit
of 64 fF was broken by up to 94 fF of route to registers left in the band.

At global route, old netlist (run 5's synthesis), slow corner:

==================================== ============ ============ ========== ===========
variant                              setup WNS    setup TNS    slew pins  repair time
==================================== ============ ============ ========== ===========
``grtprof``: stock repair            not reached  not reached  not read   > 20 min
``grt2``: before repair              -0.662 ns    -3.93 ns     180
``place2`` (read registers at pins), -0.410 ns    -4.80 ns     122
before repair
``place2``: after both timing rounds -0.087 ns    -0.15 ns     44         166 s
==================================== ============ ============ ========== ===========

Hold after repair: +0.253 ns (slow), +0.100 ns (fast).

Run 7: the new window
~~~~~~~~~~~~~~~~~~~~~

Run 7 takes the window with its merge register (RTL of commit c23c230) from synthesis,
with the flow above. After the tree, setup was +0.271 ns and the clock's insertion at the
slow corner 1.87 to 2.21 ns (run 5: 1.94 to 2.37 ns, flow's estimate). Global routing was
harder than with the old window: with Metal3 at 70% of its tracks it had not cleared 124
overflowing edges, all at the east side of the pin channel (x 900 to 950 um, y 300 to
600 um), after 100 iterations, and it took the non-default rule off ``clknet_0_clk``, the
first level. With Metal3 at 80% (``global_route.tcl``) it routed with no overflow in 15
minutes; the rule came off two gated subtree nets and one delay net of the register tree,
none of the first level. Repair after global routing, slow corner:

====================================== ============ ============ ========== ========
step                                   setup WNS    setup TNS    slew pins  hold
====================================== ============ ============ ========== ========
global route                           -1.097 ns    -61.68 ns    217        +0.054
after slew and capacitance             -0.742 ns    -7.00 ns     97         -0.205
after timing repair                    -0.501 ns    -1.55 ns     119        +0.273
final (195 s in all)                   -0.413 ns    -0.41 ns     85         +0.273
====================================== ============ ============ ========== ========

Of the 85 slew pins, 70 are SRAM test inputs (``A_BIST_*``, limit 0.38 ns in the
macro's view) on tie nets that run along a whole bank edge: ``ties.tcl`` gathered the
loads by instance, and a macro's location is its corner, so one tie cell served pins
785 um apart. It now takes the pin's own position for a macro (run 8).

Clock gates split beside their registers (tried, not adopted): each of the 17 gates
was split into copies of at most 8 registers (213 copies), so that no gated branch has
a buffer below its gate. The tree's gated branches came out two levels deep, but the
delay buffer at the root stayed, and the copies' area left the hold buffers of the
tree stage no room (``DPL-0036`` in ``cts.tcl``). The lane's free area is used to
76% (``GPL-0302`` raises the placement density to 0.76), so the split was dropped.

A fence for the window and the control at the band's centre (tried, not adopted):
the global placer treats a region as exclusive, and the two units need 153,900 um2
at the 0.76 target while the rest of the lane needs all of the remaining free area. At
70% fill the region's placement diverged (``GPL-0305``), and at 55% the rest of the lane
came to 103% (``GPL-0301``).

ECO after routing: the clock rule nets held out of the detailed route
---------------------------------------------------------------------

``make lane-eco`` repairs the routed lane against sign-off's extraction and routes
again only the nets whose cells the repair added, resized or moved. Until this change
its detailed route left the first clock level in pieces, although the ECO keeps every
clock net and its driver as built. Sign-off's routing check on that ``eco`` variant
(second pass, run again for this record)::

   fail opens: 2 of 21162 signal nets open: clk (port clk on Metal4 at 850.560 0.500 um
   does not reach delaybuf_37_clk/A), clknet_0_clk (clkbuf_1_1_0_clk/A on Metal1 at
   1122.050 557.345 um does not reach clkbuf_0_clk/X)

Cause
~~~~~

The ECO is not needed to see it. A copy of run 5's routed lane, with nothing changed and
no global route, given only ``detailed_route`` for two iterations (3 threads)::

   [INFO DRT-0199]   Number of violations = 94.
   Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
   Metal Spacing       68     10      9      5      2

Every one of the 94 markers names a net on a non-default rule (the first level's
``clock_first_level`` or one of the tree builder's ``CTS_NDR_*``), 68 of them against
VDD or VSS at a clock buffer's Metal1 pin. When the router routed these nets it tapered
them to the default width and spacing at the pins. Read back from the database, the
same pieces are held to the rule's spacing (0.42 um on Metal1 to Metal3 for
``CTS_NDR_*``), so the finished lane looks broken to it. It writes all 68 rule nets back,
and ``clk`` lost its Metal4 run from the port, (850.56, 0.84) to (850.56, 68.46) um,
without a marker on it. The unchanged lane came out with ``clk`` open. Taking the rules
off for the route removed the markers, but the router then wrote the 68 nets back at
the default width (0.2 um where the first level has 0.4 um), and ``clk`` still lost the
same run. In the ECO the router also rips up the rule nets where it sees the phantom
markers, which is how ``clknet_0_clk`` was cut as well.

Fix
~~~

``flow/common/eco_hold.tcl`` holds every routed net on a non-default rule out of the
ECO's detailed route. For the route each such net becomes a special net whose wiring is
copied into special wires, which the router takes as fixed shapes. Segments on the rule
stay on the net with its rule. The tapered pin access, the vias and the router's
patches go on a companion special net without a rule, so they are held to the LEF's
spacing, as when they were drawn. The net's own wire is detached, and its cells' pins
and its guides are taken off. With guides left on, the router stops
(``ERROR DRT-0218 Guide is not connected to design for net clk``), and with pins left on
a special net it crashes in ``drt::io::Writer::updateDbAccessPoints``. After the route
everything is put back, and the ECO fails if any held net's wire encoding changed. The
nets on a rule are noted when the database is read, so that a rule that the incremental
global route disables (``GRT-0273``) is given back before the hold.

One marker stays while the nets are held: a pin-access piece of
``clock_fanout_1_net10665`` and the Via1 of ``g_bank[0].u_bank/u_sram/net11088``, 0.28 um
apart on Metal2 in the routed lane, which passed the routing check there and does again
after the ECO. The router can move neither, so the ECO's detailed route stops after 10
iterations instead of running all 64. The changed nets had converged by the fifth.

``flow/common/net_opens.py`` traces every net of the ECO's result from its wires, vias
and pin shapes, and ``lane-eco`` fails on a net in more than one piece. It finds the two
opens of the old ``eco`` variant and none in ``base``.

Results
~~~~~~~

The ECO of commit a1d3720 on a copy of run 5's routed lane (``make lane-eco
LANE_ECO_VARIANT=eco_ndr LANE_ECO_SOURCE=.../eco_ndr_base``, 3 threads). It repaired
against sign-off's SPEF as before (57 cells more, 507 nets routed again, slow-corner setup
from -1.337 to +0.103 ns on the old wires), and held 68 nets (2,086 shapes).

================================ ============== ================= ========== ===============
database                         router markers open nets         clock nets sign-off routing
                                 at the end     (``net_opens``)   on a rule  check
================================ ============== ================= ========== ===============
``base`` (run 5)                 0              0 of 21,105       68         pass
``eco``, second pass             0              2 (``clk``,       66 whole   fail: 2 opens,
                                                ``clknet_0_clk``)            2 minimum-area
untouched copy, route only       94             ``clk`` (clock    67 whole   not run
                                                nets traced)
``eco_ndr``, nets held           1 (above)      0 of 21,162       68 whole,  pass, 6 of 6
                                                                  unchanged
================================ ============== ================= ========== ===============

The first level's segments and vias in the trunk report's table (``clk``,
``delaynet_37_clk``, ``clknet_0_clk``: layer, box and width of all 77) are the same in
``eco_ndr`` as in ``base``. The old ``eco`` variant has four fewer. Its five faults
(``clknet_0_clk`` down to Metal2 at a buffer) are the route stage's, as before.

Clock report (``flow/harq_lane/clock_report.tcl``, flow's SPEF of each variant):

================ ======================== ======================== ==========
database         slow: insertion, skew    fast: insertion, skew    sink slew
================ ======================== ======================== ==========
``base``         1.925 to 2.317, 0.392 ns 0.865 to 1.075, 0.210 ns 0.150 ns
``eco``          1.583 to 1.989, 0.406 ns 0.721 to 0.930, 0.209 ns 0.150 ns
``eco_ndr``      1.967 to 2.359, 0.392 ns 0.882 to 1.089, 0.208 ns 0.151 ns
================ ======================== ======================== ==========

The old variant's insertion reads 0.34 ns short because its open ``clk`` has no
parasitics from the port. The ECO took 14 minutes (4.5 of repair, 9.8 of detailed
route with pin access), and the report and GDS steps 1.5 more.

Not run on ``eco_ndr``: sign-off's timing, electrical, DRC, LVS and antenna checks. The
variant starts from run 5's lane and its RTL, not from run 7's, and it is not the lane
of record.

Run 8: ties by pin
~~~~~~~~~~~~~~~~~~

Run 8 is run 7's synthesis placed again with the test-input ties gathered by pin. Global
routing then took 266 s in place of 911 s and kept every clock rule, and the repair after
it ended at setup -0.014 ns (one endpoint), hold +0.041 ns at the fast corner and one slew
pin (slow corner, flow's estimate, 314 s). Detailed routing took 2 hours 26 minutes on 8
threads: it fell from 15,466 violations after the first pass to 330 after ten, held near
that for three passes (6 to 16 minutes each), and reached 0 after 17 passes::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO GRT-0012] Found 60 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_window/clock_span_27_net10965

The antenna repair that follows stopped there, before the routed database was written,
so the route was lost. ``route_repair.tcl`` had marked the clock nets dont-touch to keep
them out of its repairs, and the marks are kept in the database. It now clears them at
its end. The slow passes were spent on Metal2 shorts and spacing
at two spots of the window in the band (x 1,350 to 1,425 um and 275 to 300 um, y about
480 to 525 um), where small cells stand at 94% of the area after repair.

Run 9 took run 8's tree with Metal3 back at 70% for global routing, to give detailed
routing more room there. The global route did not converge in 15 minutes and took the
rule off a gated subtree net, so it was stopped; the congestion at 70% comes from the
new window, not from the ties.

Run 10: run 8's tree routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 10 routed run 8's tree again with the route stage as committed (``make lane-final``,
8 threads), the dont-touch marks now cleared at the end of ``route_repair.tcl``. The repair
after global routing gave the same figures as in run 8 (setup -0.014 ns, hold +0.041 ns,
one slew pin), and detailed routing again reached 0 violations after about 2 hours 15
minutes. The antenna repair then found 60 nets, put in 100 diodes and ran detailed routing
again. That incremental route fell from 5,190 violations to 982 and 780 in its first three
passes, in the same dense spots of the window, and was stopped after 15 minutes in favour
of run 11, which had reached the same point with its port buffers at the pins.

Run 11: port buffers at their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's slew misses after its own repair after global routing sat at the lane outputs
(``runs/top_route.rst``, fifth pass). Port buffering had put the lane's output buffers 450
um from their pins on average (790 um at most, run 8's global placement), and the lane's
timing view carries that wire inside the lane as the output pin's capacitance, up to 0.40
pF on ``rd_rsp_data`` and 0.34 pF on inputs. ``port_buffers.tcl`` now moves each port
buffer to its pin's x in the first row after global placement (219 buffers), and the
resize step buffers the wire behind it.

Run 11 took run 8's floorplan through placement, tree and global routing with it, on 4
threads (a make rebuild runs 8). The slow-corner view written from its global route gives
the outputs no pin capacitance and the inputs at most 18 fF:

======================= ========================== ==========================
lane view, slow corner  run 5 (lane of record)     run 11, global route
======================= ========================== ==========================
output pins             77, up to 0.398 pF         77, 0 pF
                        (mean 0.113)
input pins              144, up to 0.344 pF        144, up to 0.018 pF
                        (mean 0.081)               (mean 0.011)
======================= ========================== ==========================

The repair after global routing ended better than run 8's::

   route_repair: global route, slow setup WNS -0.859 ns, TNS -164.696 ns, hold WNS 0.162 ns
   route_repair: global route, 153 slew, 0 capacitance misses
   route_repair: final, slow setup WNS 0.222 ns, TNS 0.000 ns, hold WNS 0.283 ns
   route_repair: final, fast setup WNS 1.598 ns, TNS 0.000 ns, hold WNS 0.080 ns
   route_repair: final, 6 slew, 0 capacitance misses

Detailed routing reached 0 violations after 1 hour 40 minutes on 4 threads, falling from
13,960 after the first pass to 290 after five and 10 after fourteen. The antenna repair
found 65 nets and put in 92 diodes.
The second round found 3 nets (3 diodes), and detailed routing then ended with 0
violations and no antenna net (2 hours 32 minutes for the stage on 4 threads). Run 11 was
then taken as the flow's own lane (``base``; results adopted with ``STAMP_TRUST=1`` beside
the committed flow of commit 372e688), and ``make lane-final`` wrote its GDS, reports and
picture.

Sign-off of run 11 (``signoff run signoff/harq_lane.toml --record``, configuration of
commit d27e292), against the record of run 5 (old RTL, old route stage):

=============================== ========================= =========================
figure (sign-off)               run 5 (record until now)  run 11
=============================== ========================= =========================
setup, func, slow               -1.337 ns, 36 endpoints   -0.722 ns, 80 endpoints
hold, fast                      +0.031 ns                 -0.057 ns, 4 endpoints
slew over 0.8 ns, slow          222 pins                  113 pins
capacitance over the limit      10 pins                   none
clock sink slew, typical        132.9 ps                  338.75 ps (3 pins over 150)
DRC, LVS, antennas, routing     pass                      pass
IR drop, grid, power            pass                      pass
bench, coverage, mutants        pass                      pass
verdict                         SIGNOFF OPEN              SIGNOFF FAIL (clocks)
=============================== ========================= =========================

The worst setup path still starts at the window's hit flags, now a register
(``u_window/entry_hit[3]``), and ends at the enable of an entry's clock gate in ``u_in``:
one cycle with no loop in it, but 0.94 ns worse than the estimate at global route
(+0.222 ns). The hold misses are from ``rst_n`` to the banks' ``A_MEN``, at the input
port. The clock misses are three sinks of one leaf net of ``u_in``'s head registers,
which the tree stage clustered with two flops 360 um from the leaf buffer
(``clknet_4_13__leaf_u_in/head_clk``); the flow's own clock report gives 0.370 ns at the
slow corner. The verdict is FAIL only because no pending row named the clocks check; the
row ``harq_lane:clocks`` is added with this record.

Lane ECO on run 11 (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-eco`` on run 11, against sign-off's parasitics of the recorded lane, repaired
it on the old wires with 19 cells more and 345 nets to route again::

   eco: before, slow setup WNS -0.722 ns, TNS -20.203 ns, hold WNS -0.002 ns
   eco: before, fast setup WNS 1.782 ns, TNS 0.000 ns, hold WNS -0.052 ns
   eco: before, 113 slew misses
   eco: after repair, extracted nets unchanged, slow setup WNS 0.069 ns, TNS 0.000 ns, hold WNS 0.237 ns
   eco: after repair, extracted nets unchanged, fast setup WNS 1.748 ns, TNS 0.000 ns, hold WNS 0.059 ns
   eco: after repair, extracted nets unchanged, 10 slew misses

Its detailed route started from 11,170 violations (4,402 in the ECO of run 5) and stood at
1,083 after eight passes and 70 minutes, again in the window's dense spots, so it was
stopped. The ECO is not on record, and the clock sink slew is not its to fix: it keeps
the clock nets as built, and the leaf must be clustered again at the tree stage.

Run 12: the tree stage's leaf split, useful skew at the entry gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 12 is run 11's placement (unchanged, adopted) through the tree, route and final
stages of commit 3bfbb2f, on 8 threads:

- ``cts.tcl``: the leaf-span split no longer takes the builder's dummy loads (a buffer
  with nothing on its output) for a tree buffer, which had kept run 11's
  ``clknet_4_13__leaf_u_in/head_clk`` from being split (26 nets split, 25 in run 11).
- ``cts.tcl``: useful skew at the entry clock gates. At sign-off of run 11 (own STA on
  sign-off's SPEF), the three ``u_in`` entry gates' enables missed by -0.13, -0.44 and
  -0.72 ns while the paths from their 108 registers each had +3.95 ns and those into them
  +1.56 ns; the gates see the clock at 1.13 ns, their registers at 1.96 ns. A chain of
  ``sg13g2_buf_2`` in front of each gate's clock pin delays gate and registers together.
  Asked for 0.80 ns (``u_in``) and 0.30 ns (window entries), the lane's own clock report
  after the tree failed (slow insertion 1.826 to 2.971 ns, skew 1.145 ns against 0.7), so
  the amounts were cut to 0.35 and 0.10 ns (4 and 1 to 2 buffers a gate, 20 in all).
- ``route_repair.tcl``: slew overfixed by 35% in place of 20%.

A trial that scaled the wire capacitance of the repair after global routing by 1.3 was
withdrawn. On run 11, sign-off's extraction gave nets above 30 fF 1.34 times the
capacitance that the global-route estimate gives them (median 1.17; window 1.42, ``u_in``
1.36, ``u_ctrl`` 1.57, banks 1.54), but nets below it 0.85 times (median), so the scale
made every short net slow as well: the repair started from -2.800 ns (TNS -574 ns, 396
slew pins) in place of -0.965 ns, changed 620 places, legalization moved cells by 76,561
um in all and up to 390 um, and the incremental global route stopped with ``GRT-0183``
(heap underflow on ``clknet_0_u_window/merge_clk``).

The repair after global routing ended at::

   route_repair: global route, slow setup WNS -0.965 ns, TNS -22.074 ns, hold WNS 0.109 ns
   route_repair: global route, 166 slew, 0 capacitance misses
   route_repair: final, slow setup WNS 0.118 ns, TNS 0.000 ns, hold WNS 0.284 ns
   route_repair: final, fast setup WNS 1.460 ns, TNS 0.000 ns, hold WNS 0.101 ns
   route_repair: final, 15 slew, 0 capacitance misses

Detailed routing took 2 hours 42 minutes on 8 threads (15,324 violations after the first
pass, 260 after eight, 0 after twenty; the antenna repair then found 65 and 4 nets). The
lane's own clock report on the routed lane then failed, and ``make lane-final`` stopped
there (so its scan check and picture did not run)::

   clock: slow insertion 1.792 to 2.532 ns, skew 0.740 ns, sink slew 0.372 ns, 2434 sinks
   FAIL: skew 0.740 ns is over 0.7 ns

The latest sinks are the ``u_in`` entries behind the useful skew (2.532 ns), the earliest
the window's merge registers (1.792 ns). The slow sink edges are the same two flops as in
run 11 (``u_in/head_value_q[33]`` and ``[35]``, 312 ps at the typical corner): the split
put the far half of that leaf behind a buffer at its centre, but the far half lay on two
sides, 300 um from the buffer. ``flow/common/clock_span.tcl`` now groups far sinks by
proximity, and the ECO splits the sinks whose extracted clock edge is slow.

Sign-off subset of run 12 (``signoff run signoff/harq_lane.toml --out build/signoff/lane12
-j 4``, no record; stopped after the checks below, so DRC, LVS, bench and clocks did not
run on it):

=============================== ========================= =========================
figure (sign-off)               run 11 (record)           run 12
=============================== ========================= =========================
setup, func, slow               -0.722 ns, 80 endpoints   -1.437 ns, 171 endpoints
hold, fast                      -0.057 ns, 4 endpoints    -0.009 ns, 3 endpoints
slew over 0.8 ns, slow          113 pins                  40 pins
antennas, grid, parasitics      pass                      pass
=============================== ========================= =========================

Setup is worse although the repair ended 0.1 ns lower than run 11's. The worst path
(``u_window/entry_hit[2]`` to the ``u_in/g_entry[0]`` gate enable) runs through nets that
sign-off extracts at 394 fF (``u_window/wire12596``, a ``buf_8``), 213 fF and 99 fF on
``buf_2`` drivers, 0.72 to 0.80 ns each: the hit flags reach across the band, and the
estimate at global route reads such nets far lighter than the routed result. The 0.35 ns
of skew at the gates is smaller than that loss.

Lane ECO on run 12 (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-eco`` on run 12 (commit a75b75f: the sinks whose extracted clock edge is over
170 ps at the slow corner split off their leaf by proximity, every net whose pins changed
routed again, up to 30 router passes) repaired on the old wires::

   eco: before, slow setup WNS -1.437 ns, TNS -78.128 ns, hold WNS 0.062 ns
   eco: before, fast setup WNS 1.767 ns, TNS 0.000 ns, hold WNS -0.008 ns
   eco: u_in/clock_span_11_net10990: 2 buffers for 4 sinks with slow clock edges
   eco: after repair, extracted nets unchanged, slow setup WNS 0.124 ns, TNS 0.000 ns, hold WNS 0.241 ns
   eco: after repair, extracted nets unchanged, fast setup WNS 1.734 ns, TNS 0.000 ns, hold WNS 0.059 ns
   eco: after repair, extracted nets unchanged, 3 slew misses
   eco: 16 cells more, 372 nets to route again

Its detailed route stood at 18,035, 8,548 and 7,620 violations after three passes (about
70 minutes on 8 threads) and was stopped. The third pass's markers are 5,783 shorts and
1,834 spacing faults, 71% on Metal2, and 5,476 of the 7,620 lie in x 1,300 to 1,500 um,
y 400 to 600 um: the dense spot of ``u_in`` and the window beside bank 1's pins. The same
script on run 11 (``eco_dev11``, 3 threads, the leaf split as then written) went from
11,278 to 894 in six passes and held at 894 for five more before it was stopped. Neither
ECO is on record. The lane is at 78% of its free area at global placement (the placer
raised the 0.75 target to 0.79), which leaves the router no room there to move a net.

The useful skew at the entry gates is taken out of ``cts.tcl`` again (commit after
dbccbac): it breaks the lane's own 0.7 ns skew bound once routed and did not save the
setup; the dummy-load fix of the leaf split stays.

Scan chain by clock leaf (tried, not adopted)
---------------------------------------------

Run 11's tree stage put 1,269 delay cells into the lane (20,722 um2, 5.9% of the cell
area beside the banks). Traced to their loads on run 11's ``4_cts.odb``: 551 of them
drive a scan data pin (``SCD``) straight, 451 drive another delay cell, and the rest sit
in front of the banks' ``A_DIN`` (255 pins), ``A_BM`` (248) and ``A_ADDR`` (40) inputs,
whose hold time in the kit's fast view is about 0.4 ns. ``scan_stitch.tcl`` orders the
chain by location before the tree exists, so most neighbours of the chain hang on
different branches of the tree, and the end-of-life derates on the branches' uncommon
part ask for hold buffers on those links.

A trial script re-stitched the chain after the tree with the flops of one leaf net
together, keeping the chain's ends and its course along the stripes (run 11's
placement, tree stage of the committed ``cts.tcl``, 4 threads; variants ``t13a`` without
it and ``t13c`` with it):

=================================== ================= =================
figure after the tree stage          as stitched       by leaf
=================================== ================= =================
links between flops of one leaf      332               2,030
wire between chain flops             45,324 um         124,656 um
delay cells                          1,161             852
slow setup WNS (placement estimate)  +0.186 ns         +0.159 ns
=================================== ================= =================

It saves 309 delay cells (about 5,000 um2, 1.1% of the free area) but adds 79,000 um of
scan wire, because the leaf nets themselves are wide (median half-perimeter 122 um, 10%
over 274 um, the widest 692 um): the gated entries' registers lie across the whole band,
so their leaves do too. The bank inputs' delay cells stay either way. The re-stitch was
not adopted. The same trial's ``t13a`` gives the committed flow's figure at global route
on run 11's placement: +0.194 ns after the route stage's repair (run 11: +0.222 ns).

Run 13: run 11 repaired on sign-off's extraction and routed again whole (not finished)
--------------------------------------------------------------------------------------

The ECO's incremental detailed route has not converged in the window's dense spot on
either run (above). ``make lane-reroute`` (commit dcc5612, ``flow/harq_lane/eco_reroute.tcl``)
makes the same repair on sign-off's extraction of a routed lane
(``eco_repair.tcl``, shared with ``eco.tcl``), legalizes the changed cells as the route
stage does (cells within 15 um of a changed one may move, ``legalize_near.tcl``), takes
every signal wire off and hands the result to the route stage as the tree stage of the
``reroute`` variant. It ran on run 11 (``LANE_ECO_SOURCE`` its routed database,
``LANE_BASE_RC`` sign-off's extraction of it, ``build/signoff/lane_r11_rc``; 8 threads;
the repair 8 minutes)::

   eco: before, slow setup WNS -0.722 ns, TNS -20.203 ns, hold WNS -0.002 ns
   eco: before, fast setup WNS 1.782 ns, TNS 0.000 ns, hold WNS -0.052 ns
   eco: before, 113 slew misses
   eco: clknet_4_13__leaf_u_in/head_clk: 2 buffers for 3 sinks with slow clock edges
   eco: after repair, extracted nets unchanged, slow setup WNS 0.069 ns, TNS 0.000 ns, hold WNS 0.237 ns
   eco: after repair, extracted nets unchanged, fast setup WNS 1.748 ns, TNS 0.000 ns, hold WNS 0.059 ns
   eco: after repair, extracted nets unchanged, 10 slew misses
   eco_reroute: 21 cells more, 874 old cells moved, wires of 21240 nets taken off

The route stage's global route and its repair (8 minutes; the first run stopped at
the input diodes, which ``global_route.tcl`` now adds only to inputs without one)::

   route_repair: global route, slow setup WNS -1.544 ns, TNS -10.891 ns, hold WNS 0.282 ns
   route_repair: global route, 48 slew, 0 capacitance misses
   route_repair: final, slow setup WNS -0.109 ns, TNS -0.117 ns, hold WNS 0.282 ns
   route_repair: final, 3 slew, 0 capacitance misses

So on the global route's estimate the repaired lane reads worse than run 11 did
(+0.222 ns): the estimate does not see what sign-off's extraction made the repair
fix, and the repair after global routing works on the estimate's own worst paths.

Detailed routing converged faster than in runs 11 and 12 (15,287 markers after the first
pass, 88 after twelve, 1 after eighteen, against 15,324 after the first and none after
twenty in run 12), but one Metal2 short between ``u_window/_01967_`` and ``net10676`` at (1,416.4,
519.4) um stayed from the eighteenth pass on, while each later "stubborn tiles" pass
took 5 to 12 minutes. The run was stopped at its 43rd pass (2 hours 40 minutes). The
route stage now stops after 20 passes (``DETAILED_ROUTE_END_ITERATION``), and
``make lane-route-fix`` (``flow/harq_lane/route_fix.tcl``) routes the nets of any marker
left again on the routed database. That script was seen to fail on a report naming a net
that is not in the database, and on run 11's database it routed the two nets of that
short again to no marker.

Started again from the same global route (10 threads, 20 passes), detailed routing gave
the same figures and ended with the same short. The antenna check after it found 59
nets; the repair put in 90 diodes, and the detailed route that followed began at 4,449
markers and stood at 100 after four passes (about 25 minutes, in the dense spot) when it
was stopped for lack of time. Run 13 has no routed database and no sign-off figures. Its
global route (``reroute/5_1_grt.odb``) is kept in ``build/``.
