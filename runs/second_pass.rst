Second-pass latency and the lane drops (sixteenth and seventeenth passes)
=========================================================================

Two faults were found on commit d5a5930, whose RTL is that of 52c0343. This record gives
their cause, the mend, the check that now covers each, and the sixteenth and seventeenth
passes of the top that carry both, with the seventeenth's ECO rounds, its sign-off record
(``eco17c``, SIGNOFF PASS) and its flat checks.

Beat that ends the first pass
-----------------------------

On a new transmission whose ``E`` covers more than the buffer's non-null positions, one
beat holds the last LLRs of the first pass and the first LLRs of the second, which add
onto what the first pass wrote. The address generator ended a sub-beat at the end of the
first pass, so that each sub-beat needed one overwrite flag. Where both parts fell in one
word, that word reached its lane as an overwrite-only update and, a cycle later, an add.
The window started a pass without a read for the first and held the add until that pass
had left its compute cycle, so the add was written three or four cycles late. With
``K`` = 1,024, ``F`` = 0, ``NCB`` = ``E`` = 3,168 and ``RV`` 0, beat 385 offered alone
wrote slots 3 to 6 of word 516 at edge 13. With ``K`` = 256 and ``RV`` 1 at full rate,
beat 97 reached edge 14.

The mend is in the input side alone, so the lane and its layout are unchanged. A sub-beat
now runs on across the end of the first pass (``rtl/cb_addr_gen.v``): it keeps the index
of its first LLR of the later pass, and stage 1 flags each word that holds first-pass
LLRs. The one word that can hold both passes is the word of ``k0``, whose positions
below ``k0`` end the first pass, so stage 1 marks it as split at ``k0``'s slot. The
router keeps the split in one register in each lane's strip queue and sends the slots
below it as the overwrite mask (``rtl/router.v``; ``doc/input_side.rst``, Stage 1). The word
then reaches its lane as one update, which the window reads once, as the specification's
workload example has it (beat 1,945 of ``K`` = 5,184, slot mask ``0x07BC``, overwrite
mask ``0x003F``).

The first version kept the split in one register for all four strip queues. At the
top's placement its decode into the ports put a path of -3.01 ns across the die (the
register sat in the west column), so the register moved into each strip queue. The
split's decode was left merged with the port's bits: each variant that kept the bits
apart (the slot mask anded in, a kept net for the decode, or the decoded slots held in
flops) took the top over its ceiling of 42,000 cells (42,035 to 42,114). With the
decode merged, synthesis forms one port bit from another in each lane, which the route
stage's repair has to buffer (see below).

``make combine-latency`` gained a third set (``tests/cases/combine_latency_second_pass.txt``,
210 packets, the beat that starts the second pass at full rate and alone), and
``scripts/second_pass_cases.py`` writes the whole table of 816 packets for a run outside
CI. The self-test ``latency-split`` builds an address generator that ends a sub-beat at
the end of the first pass and must fail on the two beats above.

======================================= ===================== =====================
``make combine-latency``                RTL of 52c0343        RTL of 833435a
======================================= ===================== =====================
default set (660 packets)               11 cycles, pass       11 cycles, pass
filler set (72 packets)                 11 cycles, pass       11 cycles, pass
second-pass set, full rate (105 beats)  29 over, worst 14     0 over, worst 12
second-pass set, alone (105 beats)      46 over, worst 13     0 over, worst 9
whole table (816 packets, outside CI)   229 over, worst 14    0 over, worst 12
top size count (sign-off)               41,573                41,887
======================================= ===================== =====================

Both the filler set and the second-pass set now report the beats that start a second
pass. The 12 cycles fall where the beat before has already written first-pass positions
of the word of ``k0``. Its update needs no read, and the split update that follows waits
for the pass that it started.

Drops into the lane clock pins
------------------------------

The fifteenth pass put one ``sg13g2_buf_16`` under each lane's clock pin for the skew
of the core clock. It stood one buffer beside the pin, behind the branch's last trunk
buffer, and the router took the drop of about 100 um to the pin on Metal2 and Metal3
through the strip's pin field, into the pin on a 0.2 um Metal4 stub. The trunk report
read 55 faults on ``eco15c``, 31 of them on the four drops::

   FAIL: top clk_trunk_lane0_delay_1_net: wire Metal2 at (1304.540 136.700) (1304.740 215.620) (layer)
   FAIL: top clk_trunk_lane0_delay_1_net: wire Metal4 at (1320.860 229.220) (1321.060 230.880) width 0.200 um spacing 0.760 um to net net22461 (width)

Now the delay stage stands under the pin with an output finger on the pin's column
(``trunk.tcl``), and ``trunk_drops.tcl`` draws the drop before the detailed route as a
via stack on that finger and one Metal4 run of 0.4 um on the trunk rule up to the pin,
held as fixed wiring while the router works (``doc/top_physical.rst``, Clock trunk).
Only one finger of the cell lies on the site grid from each side, and the unmirrored
spots of ``u_lane0`` and ``u_lane3`` lie under a TopMetal1 stripe, so those two stages
are mirrored. The spots are held before the other trunk buffers are placed, because a
buffer of the west pair run stood under ``u_lane1``'s pin.

Sixteenth pass of the top
-------------------------

The top was synthesized and placed again on the RTL of commit 833435a (the lane is
unchanged, ``eco20``, and its record was run again on this RTL: SIGNOFF PASS, setup
+0.295 ns, hold +0.073 ns). Figures are from the stage logs of ``make top-final`` (8
threads), slow corner with the end-of-life derate.

================================ ==================================== ===============================
stage                            fifteenth pass (RTL of 52c0343)      sixteenth pass (RTL of 833435a)
================================ ==================================== ===============================
synthesis, sign-off size count   41,573                               41,887
placement, flow SDC              WNS -1.599 ns, TNS -739.5 ns         WNS -4.17 ns, TNS -1,472.8 ns
after the tree                   WNS -0.958 ns, TNS -267.8 ns         WNS -1.606 ns, TNS -8,232.4 ns
global route, before repair      WNS -1.269 ns, TNS -406.2 ns         WNS -1.845 ns, TNS -939.9 ns
================================ ==================================== ===============================

The worst placement path ran from a strip flop of ``u_router`` through two bits of
``upd_over_mask`` into ``u_lane2``: synthesis merged the split's decode into the port and
formed one port bit from another, so two of the port's long wires lay in one path. The
variants that keep the bits apart cost 148 to 227 cells and took the size count over its
ceiling, so the decode stays merged and the repair buffers the paths. After the tree the
worst endpoints are those port bits and the long paths from the lanes to the read-out and
the router, and the tree stage's repair left chains of up to 20 ``rebuffer`` cells on the
lane-to-read-out paths.

The repair after global routing stopped twice on congestion (``GRT-0232``), both times
after its first slew round, while the global router gave up the non-default rules of the
APB clock gates' nets (``GRT-0273``). The control region beside the APB pins was 68.3%
full at the floorplan, and the input region 67.9%, against the 70% that the floorplan
check allows. Running the incremental routes with ``-allow_congestion`` did not help, and
neither did whole global routes after each round: the repair itself updated the routes of
the nets that it changed, because it ran on global-route parasitics. Each repair now runs
on placement parasitics and the whole design is routed globally after it; those routes had
no congested gcell. The repair's figures on that run::

   top_route_repair: after slew and capacitance repair, slow setup WNS -1.654 ns, TNS -712.872 ns, hold WNS 0.288 ns
   top_route_repair: global route 2 after repair, 0 congested gcells
   top_route_repair: after timing repair, slow setup WNS -2.804 ns, TNS -385.799 ns, hold WNS -0.012 ns
   top_route_repair: global route 3 after repair, 31 congested gcells
   top_route_repair: after the second timing repair, slow setup WNS -1.305 ns, TNS -365.805 ns, hold WNS 0.206 ns
   top_route_repair: global route 4 after repair, 22 congested gcells
   top_route_repair: final, slow setup WNS -1.218 ns, TNS -503.824 ns, hold WNS 0.297 ns
   top_route_repair: final, 518 slew, 0 capacitance misses

The antenna repair that follows inserted 124 diodes and cleared every violation, and
the stage then stopped: with no global route left to estimate from after the whole
routes, ``estimate_parasitics -global_routing`` failed (``EST-0005``). The repair now
routes the whole design once more after the antenna repair and checks antennas on that
route. That version of the stage came to the same figures and passed the antenna repair
(124 and then 8 diodes, no violation left), but its last whole route routed the nets
again differently::

   top_route_repair: global route 5 after repair, 69 congested gcells
   top_route_repair: after antenna repair, slow setup WNS -1.261 ns, TNS -350.384 ns, hold WNS 0.218 ns
   top_route_repair: after antenna repair, 684 slew, 0 capacitance misses
   top_route_repair: 218 antenna nets left at global route

Its detailed route was stopped, and the trunk report, the ECO rounds and sign-off of the
sixteenth pass were not run.

The repair on placement parasitics converges far less well than on global-route
parasitics: the fifteenth pass left the global route at +0.033 ns with no slew miss, this
one at -1.218 ns with 518 slew misses at global-route parasitics and 22 congested gcells.
Such a layout needs more than the three ECO rounds that the fifteenth pass took, so the
sixteenth pass is not a candidate for sign-off.

Seventeenth pass: the input side beside the strip
-------------------------------------------------

The congestion of the sixteenth pass lay at ``u_lane0``'s south-west corner (x 370 to
518 um, y 230 to 281 um): the report of its last whole route lists 69 gcells, the worst
with 41 vertical wires on 19 tracks at x 432 um, and gcells of capacity 0 inside the lane's
edge. Their nets are the router's and the clear ports' (``upd_*``, ``clr_*``), the read-out's
descriptor fields (``fetch_*``, ``rdesc_*``) and the APB registers' own. A count on the
sixteenth pass's placement gave about 900 nets from the input side to the strip and its
port buffers, and about 270 from control to the strip, the read-out and the APB pins. With
control at the south end of the west column, every one of the 900 came down through the
APB registers and their clock gates to the strip's height. The die cannot widen (the
outline is at the locked die-area goal, 10.05 mm2 at 8,494 x 1,183 um), so the two
regions changed places instead: the input side now takes the south end of the column,
beside the strip, and control the north end (``flow/harq_top/regions.tcl``); the LLR pins
moved down the west edge to face the input region (``pins.tcl``); and the route stage's
repair went back to global-route parasitics with incremental routes
(``route_repair.tcl``; the whole-route mode stays as ``TOP_ROUTE_REPAIR_PARASITICS=placement``).
The regions keep their sizes (input 67.9%, control 68.3% at the floorplan). Same RTL
(833435a), same synthesis, lane ``eco20``; ``make top-route`` on 8 threads, slow corner
with the end-of-life derate, from the stage logs:

================================ ==================================== ===============================
stage                            sixteenth pass (control south)       seventeenth pass (input south)
================================ ==================================== ===============================
placement, flow SDC              WNS -4.17 ns, TNS -1,472.8 ns        WNS -3.019 ns, TNS -2,483.5 ns
after the tree                   WNS -1.606 ns, TNS -8,232.4 ns       WNS -1.474 ns, TNS -7,979.6 ns
global route, before repair      WNS -1.845 ns, TNS -939.9 ns         WNS -1.858 ns, TNS -1,093.7 ns
congested gcells in the repair   0 to 69 (whole routes)               0 in all four incremental routes
end of the repair                -1.261 ns, 684 slew misses           +0.027 ns, 21 slew misses
antenna nets left, global route  218                                  0
detailed route                   stopped                              0 violations (64 min), 1 antenna net
================================ ==================================== ===============================

The TNS after the tree is mostly the scan enable's paths to the flops' ``SCE`` pins,
which the flow SDC times over four cycles and the route stage's repair buffers. The
repair's lines::

   top_route_repair: incremental route 1 after repair, 0 congested gcells
   top_route_repair: after slew and capacitance repair, slow setup WNS -1.723 ns, TNS -685.098 ns, hold WNS 0.274 ns
   top_route_repair: after timing repair, slow setup WNS -0.151 ns, TNS -0.329 ns, hold WNS 0.274 ns
   top_route_repair: after the second timing repair, slow setup WNS 0.027 ns, TNS 0.000 ns, hold WNS 0.274 ns
   top_route_repair: after antenna repair, fast setup WNS 3.134 ns, TNS 0.000 ns, hold WNS 0.099 ns
   top_route_repair: after antenna repair, 21 slew, 0 capacitance misses

The whole route stage took 11 minutes (the sixteenth's 75). The drawn drops were held
through the detailed route (``trunk_drops: clk_trunk_lane0_delay_1_net ... Metal4 at x
1320.960 um from y 130.405 to 231.380 um, 4 shapes held``, one line for each lane) and
released after it. At the placement, the worst paths are still the ``upd_over_mask`` bits
of ``u_lane2`` and ``u_lane3`` (an ``o21ai_1`` of the router driving the strip wire, -3.02
ns with ideal clocks); the tree stage's repair took them off the worst list.

``make top-final`` then wrote ``6_final`` of ``base`` (8 minutes), and ``make trunk-report
HARQ_TOP_VARIANT=base`` on it read 34 faults, none on the four drawn drops; all are the
Metal2 jogs and Via2 and Via3 stacks by which the router reaches the trunk buffers'
pins (55 on ``eco15c``, 31 of them on the drops)::

   FAIL: top clk_trunk_main_2_net: wire Metal2 at (3962.300 131.900) (3962.500 136.900) (layer)
   trunk: FAIL, 34 faults (lane and top)

``signoff run signoff/harq_top.toml -D variant=base`` on the same ``6_final`` (not a
record; its figures, before any ECO round) reads what the ECO rounds are for::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: clk_tap_east_5_net on Metal4 at clk_tap_east_6/A (ratio 422.55, at most 200.00)
   FAIL  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 348 pins over; worst u_readout/u_cache/wire21746/A 1.844 ns (at most 0.8)
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.83113 ns (at least 0), u_lane3/st_idle to u_llr_in/done_slot[2]$_DFFE_PN0P_/D; 15 of 22530 endpoints miss, by 4.915 ns in all

Hold passes in every mode and corner, and 27 checks pass, among them DRC, LVS, routing,
clocks, IR drop, mutants, size and bench (``SIGNOFF FAIL harq_top (not signed off): 27
passed; failed: antenna, slack, electrical, record``; ``record`` compares with the
record of ``eco15c``). The worst setup path now runs from ``u_lane3``'s
status port to the input side, which sits at the south-west end of the die.

ECO rounds of the seventeenth pass
----------------------------------

A clean rebuild at commit 0983ca3 takes this base through ``top-eco15`` to ``top-eco15c``
(the same rounds as ``top-eco17`` to ``top-eco17c`` at that commit) and fails the top's
sign-off on two items that those rounds never clear:

- ``harq_top:antenna:nets``: ``clk_tap_east_5_net`` on Metal4 at ``clk_tap_east_6/A``,
  ratio 422.55 against 200. ``eco_place_diodes`` (``flow/common/eco_diodes.tcl``) leaves
  clock nets as built, so the gate that the route stage left over the ratio stays so;
  each round's three diode rounds found that one net and placed nothing.
- ``harq_top:electrical:slew/func|shift/slow_1p08V_125C``: five pins, the worst
  ``wire28641/A`` at 0.927 ns and ``u_router/g_strip[3].split[3]$_DFFE_PP_/SCD`` at
  0.872 ns. Their nets (``upd_shift[6]`` from a scan flop ``sg13g2_sdfrbpq_2`` at
  (415, 435) um to loads 90 to 350 um away, and ``clr_addr[10]``) have every load within
  400 um of the driver, so ``eco.tcl`` plans no repeater for them, and its repair judges
  them by the placement estimate, which reads them under the limit: each round's repair
  ends with the same five misses on the extraction.

The net of the clock tap runs Metal5 along the die's south edge and then Metal4 north for
690 um to the gate at (7,802, 711) um; the route stage's repair had put five diodes 87 um
further north, beyond a Metal5 jog at y = 772 um, so none of them is on the gate's Metal4
node. Two probes on ``base`` (OpenROAD on 4 threads, the net's wire removed and routed
again alone, the other rule nets held as in the ECO):

============================================== ==========================================
diode                                          result at ``clk_tap_east_6/A``, Metal4
============================================== ==========================================
beside the gate, legalized 23.5 um east        joined by a Metal5 run; ratio 422.10
                                               against 200 (the diode not on the node)
nearest free sites in the gate's column        joined by Metal4; ratio 426.03 against
(79 um north, at (7,802.40, 790.02) um)        241,848 (the diode on the node)
============================================== ==========================================

A first ``make top-eco17`` with the diode beside the gate stopped in its first diode
round: the net, routed in the same run, was then held, and the held-net check read its
wire as changed (``eco_hold: the detailed route changed held nets:
clk_tap_east_5_net``).

The mend is ``flow/harq_top/eco_clock_antenna.tcl``, the script of the third round
(``top-eco17c``; it runs ``eco_port_hold.tcl`` and so ``eco.tcl``, which calls it through
two hook points): the diode goes into the gate's column, its net is routed again on its
rule and not held in the diode rounds after the first route, and before the repair each
net still over the slew limit on the extraction that ``eco.tcl`` has not planned gets one
``sg13g2_buf_8`` at its driver. A probe of that step on ``eco17`` with its extraction put
five such repeaters and read no slew miss by estimate (14 before). The rounds, from their
logs (``make top-eco17``, ``top-eco17b``, ``top-eco17c`` on 8 threads, flow of commit
f25ad25), each judged on sign-off's extraction of its source:

=========================== ================ ================ ================
figure                      ``eco17``        ``eco17b``       ``eco17c``
=========================== ================ ================ ================
source                      ``base``         ``eco17``        ``eco17b``
setup WNS before, slow      -0.831 ns        -0.040 ns        +0.122 ns
hold WNS before, fast       +0.027 ns        +0.056 ns        +0.056 ns
slew misses before          348              14               5
misses after the repair     2                5                0
driver repeaters            (none)           (none)           2
cells added, nets routed    690, 1,467       29, 84           4, 13
antenna nets after routing  57, then 1       2, then 1        0
                            (clock tap)      (clock tap)
open nets, markers left     0, 4             0, 4             0, 1
=========================== ================ ================ ================

The markers left are Metal2 spacing against held clock wiring, left to sign-off's DRC
(``route_fix: 1 spacing markers against held wiring ... left to sign-off's DRC``).


Sign-off record and flat checks of ``eco17c``
---------------------------------------------

``signoff run signoff/harq_top.toml --record`` with ``variant = "eco17c"`` (10 jobs,
flow of commit f25ad25, lane views of ``eco20``; ``runs/signoff.csv``)::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS harq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.122 ns (slow, ``u_router/g_strip[2].split[2]`` to ``u_lane2/upd_over_mask[9]``),
hold +0.028 ns (fast); the worst slow-corner slew is 0.774 ns at ``wire18544/A``; port
skew 0.235 ns (``clk``) and 0.339 ns (``pclk``) at the slow corner; IR drop 0.225%
(2.70 mV); 67,372 cells placed; 0 of 67,016 signal nets open; power 86.1 mW.

The flat checks on ``eco17c`` and lane ``eco20`` with the parasitics of both records (flow
of commit f25ad25):

======================== ==================================================================
check                    result
======================== ==================================================================
``make flat-timing``     func slow setup +0.095 ns, hold +0.135 ns; fast hold +0.028 ns
                         (both modes); shift slow setup +3.563 ns; PASS
``make clock-flat``      slow 4.149 ns insertion, 0.637 ns skew; fast 2.014 ns, 0.346 ns;
                         PASS (at most 5.1 ns and 0.7 ns)
``make clock-path-slew`` top: 19,346 clock pins a mode and corner, worst ``ANTENNA_142/A``
                         0.241 ns (slow), none over 0.4 ns; lane: ``u_window/clock_span_2811282/A``
                         0.407 ns at the slow corner in both modes; FAIL (the lane)
``make trunk-report``    34 faults, none on the four lane drops: Metal2 jogs and Via2 and
                         Via3 stacks at the trunk buffers (entry 4, main 16, west 8, east 6)
``make partition-check`` channels 62.88 um; the lane's start utilization 49.6%; FAIL
``make top-scan``        8 of 8 chains, 21,016 flops (clk chains 2,845 and 2,846, the
                         ``pclk`` chain 1,098); PASS
``make views``,          lane 88 slacks within 0.020 ns; top 13 beyond (``rst_n`` and
``views-check``          ``presetn`` setup up to 0.98 ns better in the view, ``scan_in``
                         0.046 ns better, ``scan_out`` and the decoder and LLR-ready outputs
                         0.021 to 0.049 ns worse); read-back PASS at both corners (67,376
                         instances linked, none unannotated), run by hand with the
                         target's command since the top's comparison fails
======================== ==================================================================
