Lane partition physical design
==============================

``harq_lane`` is hardened once and placed four times in the top level. Its four SRAM banks
(``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 x 336.46 um, every signal pin on one long
edge) take about 70% of the die, so the floorplan is built around them. Two banks stand
along the north edge and two along the south edge, all with their pin edge towards a logic
band across the middle. The south pair stands 110 um apart at the centre line, and that
channel brings the lane's pins to its south edge, where the top level's strip runs. Each
bank's pipeline is placed in the band against its macro's pins. The control logic, the
update queue and the pending-write window sit around the centre, above the channel.

.. figure:: harq_lane_routed.png

   The routed lane of record (``eco20``: run 20 and its clock leaf split ECO, RTL and flow of
   commit c6152de; 1,701 x 922 um):
   the four banks (yellow), the band between them and the pin channel down the middle.
   Drawn by ``make lane-image`` from the lane's GDS.

The scripts are under ``flow/harq_lane`` and run on OpenROAD-flow-scripts. They find the
banks, ports and cells by query, so a change of the RTL moves nothing by hand.

Floorplan
---------

The banks are placed by ``macros.tcl``, which takes bank ``b`` from the number in the
instance name (``g_bank[b].u_bank/u_sram/u_macro``) and stops if it does not find exactly
banks 0 to 3. Positions are lower-left corners of the placed macro, in um, on the
manufacturing grid.

.. list-table::
   :header-rows: 1

   * - bank
     - slot
     - position
     - orientation
     - pin edge
   * - 0
     - north-west
     - (11.08, 582.08)
     - R0
     - south, facing the band
   * - 1
     - north-east
     - (905.56, 582.08)
     - R0
     - south, facing the band
   * - 2
     - south-west
     - (11.08, 3.78)
     - MX
     - north, facing the band
   * - 3
     - south-east
     - (905.56, 3.78)
     - MX
     - north, facing the band

Every bank has a 10 um halo. ``rows.tcl`` cuts the rows 10 um short of each macro and puts
a hard placement blockage over the same area, because the global placer otherwise spreads
cells over places without rows. The banks are flush with the core's north and south edges,
so their halos there would fall outside and are not counted.

The core sits inside the die by two tracks in x (0.96 um) and one row in y (3.78 um). With
die and core the same, pdngen turned every stripe end that touched the die edge into a
supply pin on Metal1 and Metal5, where only TopMetal1 pins are wanted.

Derived sizes
-------------

Partition utilization is the synthesized standard-cell area, without the buffers that ABC
inserts, over the core less the banks and their halos. It is 52% at the start, and the
outline follows from it. The width is set by the banks: two macro widths, the 110 um
channel and 10.12 um from each bank to the side edge, which is 1,699.2 um or 3,540 sites.
Only the height is free.

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
   * - synthesized logic cells, first synthesis (no ABC buffers)
     - 15,634 cells, 229,601 um2 (2,285 flops)
   * - keep-out of one bank with its halo, inside the core
     - 804.48 x 346.46 = 278,720 um2
   * - core area needed at 52%
     - 229,601 / 0.52 + 4 x 278,720 = 1,556,420 um2
   * - core height
     - 1,556,420 / 1,699.2 = 916.0 um, taken as 242 rows = 914.76 um
   * - core
     - (0.96, 3.78) to (1,700.16, 918.54), 1,699.2 x 914.76 um
   * - die
     - 1,701.12 x 922.32 um
   * - area outside the keep-outs
     - 439,480 um2
   * - logic band
     - 241.84 um between the banks, 221.84 um of rows between the halos
   * - utilization at that synthesis
     - 52.2%

For example, the synthesis of the current RTL gives 15,323 logic cells and 228,682 um2,
which is 52.0% of the same outline. ``scripts/check_floorplan.tcl`` holds the start
utilization to 52% within 2 points either way, so the outline must be set again when the
logic grows or shrinks by more than about 4%. Counting the banks, the core is 83% full.

That has now happened. With the combine step in the window (commit 8c1383b) the lane's
synthesis gives 217,088 um2, 49.4% of the frozen outline, against 53.1% for the RTL of
commit c23c230 (233,267 um2), because one add in the window replaced the four in the
banks. The outline stays as it is for now, since the top is placed and routed round it,
and the miss stands as the pending row ``lane_floorplan:utilization``. Setting it again
means a lower band between the banks (four rows fewer, 15.1 um across the 1,699.2 um
width, take the free area to about 413,800 um2 and the utilization to 52.5%), or a
``WINDOW_DEPTH`` of 12, which the specification's rule of the nearest 15,000 cells would
now choose (about 450 cells an entry), and then both levels placed and routed again.

Pins
----

All signal pins are on the south edge inside the channel, where the top level's strip
meets the lane. The router's updates and clears come from the west and the read-out port
goes east, so the groups are laid out in that order. ``pins.tcl`` places them from
queries on the port names.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x (um)
   * - ``upd_*``
     - 96
     - 804.00 to 837.60
   * - ``clr_*``
     - 24
     - 839.04 to 847.20
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - 4
     - 848.64 to 849.12
   * - ``clk``
     - 1
     - 850.56, the centre of the edge
   * - ``scan_out``, ``st_idle``
     - 2
     - 852.00
   * - ``rd_req_*``
     - 21
     - 853.44 to 860.64
   * - ``rd_rsp_*``
     - 72
     - 862.08 to 887.04

Signal pins are 0.2 x 1.0 um and go in stacked pairs, Metal2 under Metal4, on two tracks
of every three. Bits ascend from west to east inside every group. That density is needed:
at one pin a track, the 219 signal pins would not fit into the two halves of the channel
with the groups kept whole. The clock pin is 0.4 um wide on Metal4, with two free tracks on
either side. All x positions are multiples of 0.48 um from the lane's origin, so the top
level sees them on its own tracks as long as it places the lane on that grid.

Each signal pin has a port buffer, which ``port_buffers.tcl`` moves to the pin's x in the
first row after global placement. The global placer had left the output buffers 450 um
from their pins on average and 790 um at most, and the lane's timing view then carried
each of those port wires as pin capacitance (up to 0.40 pF on ``rd_rsp_data`` and 0.34 pF
on inputs). At the top level every lane output broke the 0.8 ns slew limit, since the top
cannot buffer inside the lane. With the buffers at the pins the view gives outputs no pin
capacitance and inputs at most 18 fF (run 11 at global route), and the wire from the
internal flop to the buffer is the lane's own, which its repair buffers.

Routing layers
--------------

The lane routes on Metal2 to TopMetal1 (``MIN_ROUTING_LAYER`` Metal2, ``MAX_ROUTING_LAYER``
TopMetal1), and its supplies stop at TopMetal1, which leaves TopMetal2 to the top level.
Tracks are laid on the cell grid, 0.48 um across and 0.42 um up on Metal1 to Metal5, because
the kit's own track file misses that grid. The banks block Metal1 to Metal4, so over them
only Metal5 and TopMetal1 cross.

Global routing sees a flat 0.3 reduction of every layer during placement, and the stiffer
figures of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above only from global routing on. With the
stiff figures in place already at placement, the placer read them as congestion and
inflated the cells.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width, spacing, pitch (um)
     - where
   * - Metal1
     - rails on the rows
     - 0.44
     - every row
   * - Metal4
     - upright pairs
     - 2.2, 2.0, 100.8
     - band, channel and the gap between the north banks
   * - Metal5
     - level pairs
     - 2.2, 4.0, 50.4
     - outside the banks
   * - Metal5
     - level pairs over each bank
     - 2.2, 7.8, 20.0
     - across the banks' Metal4 supply pins
   * - TopMetal1
     - upright straps, the lane's supply pins
     - 4.0, 4.0, 75.6
     - the whole lane

Each bank's supplies are Metal4 bars that run upright across the macro: ``VSS!`` over the
full height, ``VDD!`` over the 38.8 um next to the pin edge and ``VDDARRAY!`` over the rest.
A Metal5 pair every 20 um therefore crosses every bar of all three in either orientation.
``VDD!`` and ``VDDARRAY!`` both join ``VDD``. The Metal4 pairs are placed so that none falls
over the pin field and one stands between the pins and the south-east bank's halo, which
lets the Metal4 pins run straight up and still feeds the channel's rows. The top level
joins the TopMetal1 straps from TopMetal2.

Clocks and constraints
----------------------

The lane has one clock, ``clk``. The constraints are written by level and mode:
``constraints/harq_lane_func.sdc`` and ``constraints/harq_lane_shift.sdc`` for sign-off,
and ``constraints/harq_lane_flow.sdc`` for the implementation flow, which is the func file
with the test controls set free again (see below). Every SDC sources
``constraints/end_of_life.tcl`` at build time.

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - ``clk`` period
     - 10 ns
     - 40 ns
   * - uncertainty, setup and hold
     - 0.3 ns, 0.05 ns
     - 0.3 ns, 0.05 ns
   * - ``scan_en``, ``test_mode``
     - 0 by case analysis
     - 1 by case analysis
   * - input and output delay, every port but ``clk``
     - 7.0 ns max, 0.0 ns min
     - 7.0 ns max, 0.0 ns min
   * - driver, every input
     - ``sg13g2_buf_2``
     - ``sg13g2_buf_2``
   * - load, every output
     - 10 fF
     - 10 fF
   * - maximum transition
     - 0.8 ns data, 0.4 ns clock
     - 0.8 ns data, 0.4 ns clock

Every lane input is captured by a flop next to its pin and every output comes from one,
so the lane keeps 3.0 ns of the period and the top level gets 7.0 ns. The delays are given
against the mean clock arrival at the lane's registers (``at_mean_arrival clk`` from the
sign-off's ``sdc.tcl``), which is the clock itself before the tree is built. ``rst_n`` is
driven by a top-level flop and is timed like any other input. Shift keeps the functional
outside budget, because the flops and wires on the other side do not get slower with the
clock.

The end-of-life derates are 1.09 late and 0.95 early on cell delays (5% OCV and 4% aging)
and 1.05 and 0.95 on nets. The late cell derate applies to clock paths too, so the capture
clock of every hold check is slowed by it.

The lane has no timing exception. Its only constraints with a reason of their own are
these.

- Case analysis on ``scan_en`` and ``test_mode``: both are static in each mode, 0 in func
  and 1 in shift, where they select the scan path, open the clock gates and hold the resets
  off.
- The flow SDC removes that case analysis again, so that timing repair sees the scan paths
  (hold on the chains) and the functional paths in one run. Each sign-off mode applies its
  own.
- ``set_max_capacitance 0.064`` on the banks' outputs: the kit's views give ``A_DOUT`` a
  limit of 6.4e-14 in a library whose unit is 1 pF (64 fF was meant, in farads). 0.064 pF
  is where the macro's delay tables end. The flow reads run-time copies of the two views
  with that figure, which ``flow.mk`` makes under ``build/harq_lane/lib``, because the
  kit's value stops timing repair (RSZ-0169).

The top level's SDCs (``constraints/harq_top_func.sdc`` and ``constraints/harq_top_shift.sdc``)
follow the same pattern with the port budgets of the top level. Their exceptions are the
clock crossings and the asynchronous resets.

- ``clk`` and ``pclk`` are asynchronous. Every path between them gets ``set_max_delay
  -ignore_clock_latency`` of 10.0 ns, one ``clk`` period, the shorter of the two, and
  ``set_false_path -hold``. Each crossing ends on a synchronizer or on a word held still by
  a synchronized qualifier, so only its wire and logic delay needs a bound, and 10 ns keeps
  a held word settled before its qualifier is used. Hold has no meaning between unrelated
  clocks. The same bound stands in shift, where the tester's clocks are also unrelated.
- ``rst_n`` and ``presetn`` reach only the first stage of a synchronizer in each domain, as
  data. They get a zero input delay on their own domain's clock, only so that their paths
  start clocked, and the same 10.0 ns bound with ``set_false_path -hold``.
- ``scan_en`` and ``test_mode`` are held by case analysis, as in the lane.

Flow settings
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - reason
   * - synthesis
     - ``SYNTH_HIERARCHICAL = 1``
     - the four bank pipelines are alike, and flat synthesis would merge their equal
       registers into one that reaches across the band; cells also keep their module's name
   * - synthesis
     - ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``
     - the kit's delay script gave slower logic; ABC's buffers are removed at the floorplan
       and repair places its own
   * - all
     - ``CORNERS = slow fast`` with the banks' views in both
     - setup at the slow corner, hold at both
   * - floorplan
     - ``floorplan.tcl`` (``POST_FLOORPLAN_TCL``)
     - ``scan_replace`` before the power grid, because it crashes on this kit once the grid
       is built; until the chain is stitched, each scan flop's enable is ``scan_en`` and its
       scan data its own output, so no scan pin floats
   * - floorplan
     - ``pins.tcl``, ``macros.tcl``, ``rows.tcl``, ``pdn.tcl``
     - pins, banks, keep-outs and grid as described above
   * - placement
     - ``PLACE_DENSITY = 0.75``
     - scan flops (63.5 against 49 um2), one tie cell for each flop without a reset, and
       repair buffers take the lane from 52% to about 70% of its free area; the target leaves
       room above that for related cells to cluster
   * - placement
     - ``global_place.tcl`` (``POST_GLOBAL_PLACE_TCL``)
     - ``global_connect`` for the buffers that placement adds
   * - clock tree
     - ``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 200``
     - the kit's fanout limit of 8 binds the tree as well
   * - clock tree
     - ``cts.tcl`` (``POST_CTS_TCL``)
     - the first level's rule; a leaf net whose sinks span over 250 um gets a buffer for its
       far half, and a buffer with more than 8 loads is split into groups of 8 (one gated
       entry's leaf net spanned 340 um round a bank, and its far flops saw 0.73 ns edges
       once routed)
   * - wire figures
     - ``flow/harq_lane/rc_fitted.tcl`` (``LAYER_PARASITICS_FILE`` for every stage, and
       ``HARQ_RC_TCL`` in the tree, global-route and ECO hooks)
     - capacitance and resistance per um by layer fitted to sign-off's extraction of a
       routed lane (``make rc-fit``), scaled by 1.12 at the slow corner and 0.88 at the
       fast one as sign-off scales them, and the tech LEF's 20 ohm per via cut. The
       platform's figures give Metal5 less than half the extracted capacitance: lane run
       18 read +0.014 ns after the route repair with them and -0.549 ns at sign-off; run
       20, with the fitted figures from placement on, read +0.213 ns at the same point and
       +0.294 ns at sign-off (``runs/lane_route.rst``, run 20)
   * - global route
     - ``global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``)
     - the tree builder's spacing rules come off every clock net but the first level:
       the router dropped them in the window to clear its overflow (``GRT-0273``), and the
       route repair's incremental route then stopped on such a net (``GRT-0183``)
   * - repair after global routing
     - ``route_repair.tcl`` (``POST_GLOBAL_ROUTE_TCL``)
     - slew and capacitance, then two rounds of setup and hold, then slew again, with the
       unchanged cells locked; the incremental routes between the rounds allow congestion
       (``GRT-0115`` names what is left, and the detailed route clears it)
   * - repair
     - ``SETUP_SLACK_MARGIN = 0.3``, ``HOLD_SLACK_MARGIN = 0.1``
     - the routed lane read 0.6 to 1.0 ns worse at sign-off than at global route; the SRAM
       inputs need about 1.1 ns of hold at the slow corner
   * - ECO
     - ``eco.tcl`` (``make lane-eco``; the lane of record is its ``eco20`` variant with
       ``LANE_ECO_SCOPE=hold``)
     - setup, hold, slew and capacitance, or the clock leaf split and hold alone, repaired
       against sign-off's own SPEF of the routed lane; only new and resized cells move.
       The global router follows the changes incrementally from the routed lane's own
       guides, only the nets of changed cells lose their wires, and one detailed route of
       the whole lane keeps every other wire; the nets on a non-default rule (the first
       level) are held as special wires meanwhile (``flow/common/eco_hold.tcl``), since the
       router left an untouched ``clk`` in pieces otherwise. Markers left go to
       ``route_fix.tcl``

Builds go to ``build/harq_lane`` (``WORK_HOME``), with 8 threads. ``make lane-synth``,
``make lane-floorplan`` and ``make lane-place`` run the flow to synthesis, to the power grid
and to global placement. ``flow.mk`` makes the floorplan depend on ``config.mk`` and on the
hook scripts that the stock rules do not track, so a change there restarts from the
floorplan. A change of a synthesis setting needs ``make lane-clean``.

Checks
------

``make lane-place`` ends with ``flow/harq_lane/check_place.tcl`` on the globally placed
lane, once for each of the flow, func and shift SDCs, and fails when any of these is found:

- a warning while the SDC is read (a name that matches nothing),
- anything that ``check_setup -verbose`` reports (unconstrained endpoints, unclocked
  registers, ports without delays, loops),
- a bank that is not fixed, lies outside the core, is off the manufacturing grid or stands
  within a halo of another, or a row inside a keep-out,
- a bank supply bar (every shape of ``VDD!``, ``VDDARRAY!`` and ``VSS!``) without a Metal4 to
  Metal5 via of its net, a cell supply pin on no net, or a grid that ``check_power_grid``
  finds in pieces.

``scripts/check_floorplan.tcl`` holds the placed lane (``3_place.odb``, or
``3_3_place_gp.odb`` with ``make lane-floorplan-check``) and ``config.mk`` to the floorplan
and scan targets: start utilization 52% within 2 points, no row (and in a legalized
database no cell) within 10 um of a bank, banks 20 um apart at least, R0 on the north edge
and MX on the south edge, every signal pin on the south edge between the south banks on
Metal2 or Metal4 with ``clk`` on Metal4 at the centre, supply pins only on TopMetal1 and
no TopMetal2 shape, ``MIN_ROUTING_LAYER`` Metal2, ``MAX_ROUTING_LAYER`` TopMetal1 and
``MACRO_PLACE_HALO`` 10 10, and every synthesized flop a scan flop. It exits non-zero on any
departure and on a missing input. A start utilization outside its band may stand as the
row ``lane_floorplan:utilization`` of ``signoff/pending`` (``LANE_PENDING``), which the
check then prints as OPEN, and the check fails if that row is still there once the
utilization is back in its band. Both were seen to fail once, at commit 47c20bb's RTL:
without the row the lane's 49.4% fails, and with the row the synthesis and placement of
commit c23c230 (53.1%) fail on the row that is left.

Results at global placement
---------------------------

These figures are from the current RTL, at global placement (``3_3_place_gp.odb``), with
placement parasitics and ideal clocks, the end-of-life derates and 0.3 ns of setup
uncertainty. The SRAM figures rest on the kit's Liberty views.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells placed
     - 21,244, 309,214 um2 (70.4% of the free area), of which 2,752 tie cells
   * - setup at slow, func SDC
     - WNS +0.83 ns, TNS 0
   * - setup at slow, flow SDC (``scan_en`` free)
     - WNS +0.09 ns, on ``scan_en`` to the scan enables
   * - setup at fast, func SDC
     - WNS +1.95 ns
   * - hold, ideal clocks
     - WNS -0.69 ns slow, -0.29 ns fast, before the tree and hold repair
   * - placer's routing estimate
     - 1.9% of tiles over, total overflow 22
   * - trial global route, legalized, route-time adjustments
     - no overflow; Metal2 66%, Metal3 73%, Metal4 28%, Metal5 27%

The worst functional path runs inside the pending-write window, from ``entry_hit[5]`` to
``entry_hit[7]``. Two earlier placements are worth noting.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS at slow
     - trial route overflow
   * - stiff routing figures at placement, density 0.62 (raised to 0.72 by the placer)
     - -1.21 ns
     - not run
   * - placement-time figures, density 0.75, pins one pair a track, ties not split
     - +0.36 ns
     - 30, most at the pin field
   * - as now
     - +0.83 ns
     - 0

In the first, the placer read the stiff figures as congestion, inflated the cells and
spread the band's control cone over its whole length. Its worst path ran from
``u_in/read_ptr`` to ``g_bank[3].u_bank/addr_q``, 31 cells deep, and about 3.6 ns of it was
wire. The RTL has since registered the queue head as well, so the step from the first row
to the others is not the floorplan's alone. In the second, an attempt to share tie cells
between eight pins left the synthesized ties whole, because the port name given to
``repair_tie_fanout`` matched nothing, and the constant nets went through repair buffers.
With the right name it places one tie a pin whatever its ``-max_fanout``. The
stock step, one tie a pin, is back. Every track at the pin field carried a pin on both
layers, and Metal4 overflowed there in the trial route.

Not done yet: chain stitching, the clock tree, timing repair, routing and the static drop.
