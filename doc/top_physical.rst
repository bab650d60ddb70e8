Top-level physical design
=========================

``harq_top`` is a rectangle with the four lane partitions in a row along its north edge,
``u_lane0`` at the west. Under the row runs a strip that carries the router's word-update
buses, the read-out buses, their repeaters and the clock trunk. The input side and the
register and crossing logic sit in a column west of ``u_lane0``, and the read-out in a
column east of ``u_lane3``. The figures below follow from the lane abstract's outline and
a few planned widths, all set in ``flow/harq_top/outline.tcl``, so a new lane outline moves
the whole floorplan with it.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - how it is set
   * - lane outline
     - 1,701.12 x 922.32 um
     - from the lane abstract (LEF ``SIZE``)
   * - core margin
     - 30.24 um on every side
     - room for the pins and their band, on the row and track grids
   * - west column
     - 440.16 um
     - planned 350 um; widened to 440 um once the router's strip queues took the input
       region to 80%, then ``u_lane0`` snapped up to a 3.36 um step
   * - lane pitch
     - 1,764.00 um (channels of 62.88 um)
     - lane width plus a planned 60 um channel, snapped up to 3.36 um
   * - east column
     - 1,000 um
     - the read-out's synthesized area, see below
   * - strip
     - 200.34 um
     - planned 200 um, the core rounded up to 297 rows of 3.78 um
   * - die
     - 8,494.08 x 1,183.14 um
     - the sum of the above

Lane origins step by 3.36 um, the smallest length that is a whole number of both the 0.48
um and the 0.42 um track pitches, so that every lane sees the same tracks at its pins. The
lanes are placed R0, fixed, and flush with the core's north edge, which puts their pins,
all on the south edge, on the strip.

The plan gave the east column 500 um for a read-out of about 8,000 cells. As built, the
read-out keeps one current word for each of its 64 column entries and a staging buffer of
32 words, eight for each issue port that any lane can fill (``readout_cache.v``), beside
the word fetch (``readout_fetch.v``) and the beat assembly (``readout.v``). It synthesized
to 22,651 logic cells, 7,502 of them flip-flops, with the earlier staging of two words for
each lane and port (RTL of commit 9d6cddf), and the shared staging adds about 2,550. At the floorplan, with its
flops made scan flops and a tie cell on every constant pin, it is 29,517 cells and
665,000 um2, of which 6,905 are tie cells (50,100 um2) that are shared after global
placement (see below). A region of 1,123 um height then needs about 990 um of width to
stay near 60% full, and the column adds the pin band and the gap to ``u_lane3``. The
region is 975 um wide, 61% full at the floorplan and 66% after placement, where repair
has added its buffers (721,000 um2, variant ``base``). If the read-out came down to its
first estimate, ``outline(east_column)`` would go back to 600 um and the die to about
8,000 um. The die is lower than the planned 1,270 um because the lane came out at 922 um
rather than 1,000.

Strip and track budget
----------------------

Every lane blocks Metal1 to TopMetal1, and TopMetal2 carries power only, so a net with pins
on both sides of a cut through the lane row must cross that cut in the strip. The
floorplan hook counts those nets at a cut in each gap of the row and compares them with the
strip's horizontal tracks on Metal3 and Metal5, at 0.48 um, which is the pitch that the
strip was sized for. Before placement a cell in a placement region is taken at its
region's centre. The report is written at the floorplan (``strip_tracks_floorplan.rpt``) and
again after detailed placement (``strip_tracks_place.rpt``).

At the floorplan, with the current RTL:

.. list-table::
   :header-rows: 1

   * - cut
     - wires
     - tracks
     - use
   * - west of ``u_lane0``
     - 561
     - 836
     - 67%
   * - east of ``u_lane0``
     - 529
     - 836
     - 63%
   * - east of ``u_lane1``
     - 497
     - 836
     - 59%
   * - east of ``u_lane2``
     - 465
     - 836
     - 56%
   * - east of ``u_lane3``
     - 432
     - 836
     - 52%

East of ``u_lane0`` this is the 530 wires on about 833 tracks that the plan budgets. West
of ``u_lane0`` the count includes ``u_lane0``'s own update and clear ports, which leave the
strip there. Metal2 and Metal4 stay free for the vertical runs to the lane pins and for
repeater access.

Strip repeaters
---------------

The strip's nets are the router's word updates and the clear ports from the west column
to the lanes, the read requests and responses between the lanes and the read-out, the
descriptor fields from the APB registers to the read-out, the lanes' ready and status
outputs, and the scan enable. A repeater every so often keeps their transition under
the 0.8 ns limit at the slow corner. We size the pitch on Metal3, the worse of the strip's two horizontal
layers, with the wire values that the flow and sign-off use at the slow corner
(``flow/common/rc_signoff.tcl``, capacitance scaled by 1.12):

.. list-table::
   :header-rows: 1

   * - layer
     - resistance
     - capacitance
   * - Metal3
     - 1.543 ohm/um
     - 0.205 fF/um
   * - Metal5
     - 0.684 ohm/um
     - 0.096 fF/um

The repeater is ``sg13g2_buf_4``: 3.5 fF at its input, and an output transition at the
slow corner that grows by about 1.55 ns/pF (0.26 ns at 156 fF, 0.42 ns at 259 fF). For a
segment of length L on Metal3, the transition at the next repeater's input is taken as
the driver's own transition into the whole load plus ln 4 times the wire's Elmore delay
(20% to 80% thresholds, as in the Liberty files):

.. list-table::
   :header-rows: 1

   * - L (um)
     - wire load (fF)
     - driver (ns)
     - wire (ns)
     - transition (ns)
   * - 800
     - 164
     - 0.28
     - 0.15
     - 0.43
   * - 1,000
     - 205
     - 0.35
     - 0.23
     - 0.57
   * - 1,200
     - 246
     - 0.41
     - 0.32
     - 0.74
   * - 1,400
     - 287
     - 0.48
     - 0.44
     - 0.92

Adding the two parts, rather than their root sum of squares, overstates the figure a
little. We take a pitch of 1,000 um, which leaves 0.23 ns below the limit for the rise to
the lane pins, the vias and a route that strays from its row. On Metal5 the same segment
reaches only 0.23 ns. A stage costs about 0.6 ns, so the longest run, from the router's
registers to ``u_lane3`` (about 7 mm with the run down the west column), takes about
4.4 ns of the 10 ns cycle.

The repeaters are not in the flow yet. A trial placed them by script after global
placement, at most 1,000 um apart, each net's chain in one strip row, with the lane row
closed to the global router above the lanes' pins. Every strip net from the west column
then turned east at ``u_lane0``'s south-west corner, and the global route did not converge
there (2,100 units of overflow after ten congestion rounds, 190 with Metal2 at 65% of its
tracks, none cleared). The trial was taken out of the flow. The routes round the lanes
are gone another way: the route stage closes the lane row to the global router (see
Flow), and the repair after global routing buffers the strip's long nets along their
routes in the strip, where there are rows. The third top pass routes with no overflow, and
its slew misses are on the lane nets and on nets that detailed routing lengthened past the
repair's margin (``runs/top_route.rst``).

Columns and placement regions
-----------------------------

Three exclusive placement regions hold the units in their columns. Cells are selected by
their instance name, which hierarchical synthesis keeps (``u_router/...``).

.. list-table::
   :header-rows: 1

   * - region
     - units
     - box
   * - ``input``
     - ``u_llr_in``, ``u_descrambler``, ``u_cb_addr_gen``, ``u_router``
     - west column, south end beside the strip and the LLR pins
   * - ``control``
     - ``u_apb_regs``, ``u_cdc``
     - west column, north end
   * - ``readout``
     - ``u_readout``
     - east column, full height

The west column is split between ``input`` and ``control`` in proportion to their cell
area, so both fill alike (68% each at the floorplan with the current RTL). About 900
nets leave the input side for the strip, and about 270 leave control for the strip, the
read-out and the APB pins, so the input side lies beside the strip and control's nets
cross it. With control at the south end, the input side's nets came down through the APB
registers and their clock gates, and global routing overflowed at ``u_lane0``'s
south-west corner (``runs/second_pass.rst``). The regions leave a band of
15.36 um along the pin edges for the port buffers, which belong to no unit, and a gap of
10.08 um to the lanes. Region edges lie on the site and row grid; otherwise cells at an
edge fail the region check after detailed placement. Everything else (port buffers,
top-level glue, repeaters and later the clock tree) is placed outside the regions, in
practice in the strip.

No rows are left in the channels between the lanes, which stay plain. Rows are cut 10.08 um
beside and 3.78 um below each lane. We remove the channel rows rather than cover them with
placement blockages, because the global placer counts the whole area of every blockage
against each placement region and stops (GPL-0301).

Repair cells need care here. Repair buffers long wires along their Steiner trees, some of
which cross the lanes, and it piles buffers up at the region edges (three times the area of
a 20 um square in places). Ahead of detailed placement (``regroup.tcl``) the cells that
repair added join the region they lie in, and an incremental global placement places them
again, off the lanes and spread out. The detailed placer's region mode then still stopped
on cells in open parts of the read-out region (DPL-0017) after half an hour, while without
regions it legalized the same placement in seconds. The regions are therefore set aside for
detailed placement and put back afterwards with the same members. A repair buffer that
the legalizer moved out of its region leaves the region, and the flow stops if a unit's own
cell lies more than 20 um (about five rows) outside it. With 10 um one run stopped on a
single flop of the descrambler.

The floorplan gives every constant pin a tie cell of its own, on top of its load. The
read-out's entry and staging words have no reset, which comes to 6,905 tie cells in the
read-out alone (floorplan of variant ``base``). After global placement they are replaced
by shared ones, eight loads to a tie cell within a region, in placement order
(``ties.tcl``).

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - spacing
   * - LLR stream (``llr_*``)
     - west, centred on the input region
     - Metal3
     - 1.92 um
   * - decoder (``dec_*``)
     - east, centred on the die's height
     - Metal3
     - 1.92 um
   * - ``clk``
     - south, 20.16 um from the core's west edge
     - Metal4
     -
   * - ``rst_n``, APB, ``test_mode``, ``scan_en``, scan chains 0 and 3
     - south, east of ``clk``, within the west column
     - Metal2
     - 1.68 um
   * - scan chains 1 and 2
     - south, at the west end of the read-out column
     - Metal2
     - 1.68 um
   * - ``scan_in[4 + i]``, ``scan_out[4 + i]``
     - south, under the centre of ``u_lane<i>``
     - Metal2
     - 1.68 um

The clock pin is on Metal4 because the trunk runs on Metal4 and Metal5 only. Chains 1 and 2
hold read-out flops and a lane's chain runs through that lane, so their scan ports sit
beside them rather than in the west column. Pins are placed one
every four tracks, in bus order, and fixed, so the flow's own pin placer moves none of them.

Power grid
----------

The top's grid has TopMetal2 straps across the whole die, 10 um wide and 10 um apart, one
pair every 40 um, which is 28 straps a net. They are the block's supply pins, but only
their last 10 um at the west and east edges are pins, because that is where the chip's
ring feeds them. A macro grid on the lanes has no straps of its own, only vias from the
TopMetal2 straps down to the lanes' TopMetal1 supply straps. Outside the lanes, TopMetal1
stripes (2.2 um, pair pitch 75.6 um) join the TopMetal2 straps to the Metal1 rails of the
top's own cells.

With 0.0145 ohm a square, each net's straps measure 0.0145 x 8,407 / 280 = 0.44 ohm end to
end. A current spread evenly along the die and fed from both ends drops I x R / 8 at the
middle, so the top's 1.8% share of the drop (21.6 mV at 1.2 V) holds up to about 0.39 A
a rail before the local drop in vias and stripes, which the sign-off IR check measures.

Routing tracks
--------------

Across, Metal1 to Metal5 use the lane's 0.48 um grid, so that the lane pins are on track
at the top. Up, Metal3 and Metal5 use 0.48 um, the pitch that the strip is budgeted for,
and the other layers 0.42 um. Signals route on Metal2 to TopMetal1.

Scan
----

Flops are swapped for scan flops right after the floorplan, before the power grid, since
``scan_replace`` fails on this kit once the grid exists. The chains are then stitched by
instance name, so that no scan pin is ever left open, and stitched again by location after
global placement. Each of chains 0 to 3 runs east through the northern half of its flops
and back west through the southern half, in 100 um columns up and down in turn, so that
both of its ends lie near the scan ports.

Shift time is set by the longest chain. A lane's own chain holds 2,312 flops, while the
top has 9,100 ``clk`` flops of its own, so three chains of the top alone would hold about
3,033 each. Each lane chain therefore goes on from the lane's ``scan_out`` pin through a
share of the top's ``clk`` flops before it reaches ``scan_out[4 + i]``, and the share
brings all seven ``clk`` chains to (top ``clk`` flops + 4 x lane flops) / 7, within one
flop. The stitch counts the lane's flops in the lane views' netlist (``harq_lane.v``), so
the top's floorplan needs the views of a routed lane. The ``pclk`` chain stays on its own,
as the specification requires, because a chain that crossed between the two clocks would
need a lock-up latch at the crossing.

After global placement a lane chain takes the ``clk`` flops nearest the run from the
lane's ``scan_out`` pin, on its south edge, down to its port under the lane. The strip
under the lanes holds none of the top's flops, so ``u_lane0`` and ``u_lane1`` reach into
the west column and ``u_lane2`` and ``u_lane3`` into the read-out column, and each chain
comes back to its port. That is about 1 mm each way from ``u_lane0`` and ``u_lane3``, and
2.6 to 3.3 mm from ``u_lane1`` and ``u_lane2``. Placement repair buffers these nets like
any other long net. The step from the lane's ``scan_out`` to the top's first flop of the
tail is a hold path in shift: with the routed top's clock tree and SPEF and the lane's
Liberty view, it misses hold by 0.26 to 0.47 ns at the fast corner before any wire delay,
so the wire and hold repair must make that up. After the clock-tree stage on the
restitched placement below, it holds with 0.23 to 1.11 ns to spare in shift at the fast
corner (placement parasitics).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - flops
   * - 0 to 2
     - ``clk``
     - the top's ``clk`` flops outside the lane chains, shared out in placement order
     - 2,621, 2,621, 2,622
   * - 3
     - ``pclk``
     - the top's ``pclk`` flops
     - 1,098
   * - 4 + i
     - ``clk``
     - ``u_lane<i>`` from ``scan_in[4 + i]``, then the top's ``clk`` flops nearest the
       lane's scan pins, to ``scan_out[4 + i]``; the RTL wires the input and the flow the
       rest
     - 2,312 + 309 = 2,621

These lengths come from the second pass's globally placed top (``3_3_place_gp.odb`` of the
``base`` variant, flow at commit 8bc4476) stitched again by the ``scan.tcl`` of commit
6cf6368 outside the flow, with the lane views in the build. Before, chains 0 to 2
held 3,033, 3,033 and 3,034 flops and chains 4 to 7 their lane's 2,312 alone, so the
longest chain falls from 3,034 to 2,622 flops, 14% fewer shift cycles. The sum of the
chains' hops (the report's wire estimate) rises from 376 mm to 388 mm.

.. list-table::
   :header-rows: 1

   * - chain
     - flops before
     - flops after
     - wire estimate before (mm)
     - wire estimate after (mm)
   * - 0
     - 3,033
     - 2,621
     - 113.1
     - 107.1
   * - 1
     - 3,033
     - 2,621
     - 114.5
     - 99.7
   * - 2
     - 3,034
     - 2,622
     - 109.8
     - 92.7
   * - 3
     - 1,098
     - 1,098
     - 37.3
     - 37.3
   * - 4, 5, 6, 7
     - 2,312
     - 2,621
     - 0.2 each
     - 10.0, 16.3, 14.0, 11.1

On a netlist written from that database, with the lane views' netlist,
``scripts/scan_top.sh`` traced every chain from port to port and shifted a pattern through
all eight (8 of 8 chains pass, 19,446 flops). The place stage's repair and detailed
placement (``3_4_place_resized`` and ``3_5_place_dp``, one thread) were then run on it.
``check_top_floorplan.tcl`` passes on the result in both modes, with the ``clk`` chains at
2,621 to 2,622 flops, and ``scan_top.sh`` passes again on its netlist (8 of 8 chains). In
that placement the incremental placement of the repair cells (``regroup.tcl``) pulled the
port buffer of ``scan_out[6]`` into the read-out column, next to the end of its chain, so
the 2.6 mm run back to the port hangs on one ``sg13g2_buf_1`` (4.97 ns transition at the
port). The check's worst functional setup is then -0.43 ns, at that port, against
-0.23 ns on the second pass's own placement. Long nets of that kind are common at this
stage (2,562 pins over the transition limit on the second pass's placement, 2,253 on this
one), and the clock-tree stage's repair and the ECO take them up, but this one is on a
scan port. The clock-tree stage (``4_1_cts``, one thread, scripts of commit 6cf6368)
does not fix it: the path to ``scan_out[6]`` still arrives 3.9 ns later than in the second
pass's clock-tree stage (11.53 against 7.61 ns at the slow corner, placement parasitics).
The port buffers are now held in place during that incremental placement, so each stays
where global placement put it, and the repair after global routing buffers the run.

A chain never ends on a synchronizer's first stage or on a flop that drives a port, also
through the port's buffer. The scan report (``scan_chains.rpt``) gives each chain's length,
its lane and top flops, the wire estimate (Manhattan hops from port to port, the lane's
inside left out) and its end flops. Every scan flop takes ``scan_en`` on its enable, which
repair then buffers.

Flow
----

The top runs on OpenROAD-flow-scripts with ``flow/harq_top/config.mk`` and its hooks,
from the project root, where the SDC finds the files that it sources.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make lane-views``
     - writes the lane abstract (``build/harq_lane/views``) from the lane's latest stage
   * - ``make top-synth``
     - synthesis, hierarchy kept, the lane a black box from its Liberty view
   * - ``make top-floorplan``
     - floorplan, scan flops, pins, lanes, regions, rows, power grid
   * - ``make top-place``
     - global placement, stitching, shared ties, repair, detailed placement
   * - ``make top-check``
     - the placed top against the floorplan, scan and constraint targets, in each mode
   * - ``make top-final``
     - trunk and trees, routing, fill and GDS (the ``base`` variant)
   * - ``make top-eco``
     - timing and antenna ECO on the routed top (the ``eco`` variant), from sign-off's
       extraction of the ``base`` variant

The flow reads ``constraints/harq_top_flow.sdc``: the functional SDC with ``scan_en`` and
``test_mode`` free again, an input delay on each against both clocks, and their setup
paths held to the four ``clk`` periods of shift. With ``scan_en`` held by case analysis,
as in the first routed top, repair never buffered it (14,233 pins over the slew limit,
1,009 ns at the scan-enable pins) and the shift paths had no hold repair. Sign-off times
each mode with its own SDC.

The route stage closes the lane row to the global router from 15 um above the lanes'
south edge (``flow/harq_top/global_route.tcl``). The row's only open space is the
channels and the margin north of it, and a strip net from a register high in the west
column has two L-shaped routes of the same length to the strip: down the column and
along the strip, or along the margin and down a channel. The router took the second for
42 nets, where nothing else ran, and the repair after global routing then put its buffers
there, where no row can take them (75 of 807 buffers, DPL-0036). With the row closed,
every such net comes down its column and the global route still converges.

The repair after global routing is the project's own (``flow/harq_top/route_repair.tcl``,
the lane's scheme): slew and capacitance with 20% margin, two rounds of setup and hold, a
last slew round, and antenna jumpers and diodes. The cells that a round leaves unchanged
are locked while the new and resized ones are legalized, and the trunk and tree nets with
their drivers stay as built. Each round runs on global-route parasitics inside an
incremental route, which routes again only the nets that it changed.
``TOP_ROUTE_REPAIR_PARASITICS=placement`` runs each round on placement parasitics and
routes the whole design after it instead (about 90 s a route); it converged far less well
(``runs/second_pass.rst``) and is kept for a placement that the incremental routes cannot
take. The stock antenna repair after
detailed routing takes what is left. ``flow/harq_top/eco.tcl`` is the
timing and antenna ECO of the routed database from before this repair existed. It reads
sign-off's SPEF of each corner and routes again only the nets of new, resized and moved
cells.

Each stage writes its database, and a stage runs again when one of its hook scripts
changes. The flow stops on any of these:

* a constraint that matches nothing when the SDC is first read (``sdc_matches.tcl``);
* an unconstrained endpoint or an unclocked register, at the floorplan and after
  placement;
* a lane that is missing, not fixed, not R0, off the manufacturing grid, outside the
  core, away from its planned place, overlapping another lane, or with a channel over
  100 um;
* a supply pin on no supply net of its kind, or a supply net that fails
  ``check_power_grid``;
* a placement region over 70% full at the floorplan, or a region without cells;
* a flop without a scan twin;
* a unit's cell more than 20 um outside its region after detailed placement, or a placement that fails
  ``check_placement``.

``scripts/check_top_floorplan.tcl`` repeats these on the placed database in a session of
its own for each mode, with every warning from reading the SDC and every line of
``check_setup`` counted as a failure. It also holds the pin sides, the clock pin's layer,
the keep-outs around the lanes and in the channels, region utilization (75% at most),
the supply pins at the die's west and east edges, the TopMetal2 vias on every lane
supply strap, the routing layers and every scan chain, traced from port to port, with the
``clk`` chains (lanes counted from their netlist view) within 1% of each other.

Lane views
----------

The top reads the lane as a LEF abstract and three Liberty views. ``make lane-views``
writes them from the lane's latest stage (global placement onwards, and the routed lane
after its timing ECO once there is one). Each Liberty view is
written in a session of its own with one corner loaded, because with several corners
loaded every view gets the slow corner's clock-to-output. The lane's SDC is read without
``set_driving_cell``, which the timing model would count into every arc, and the lane's
derates are reset, because the top derates the lane's arcs like every other cell. The
GDS is copied once the lane has a final one.

Before the lane had a placed database, the floorplan was developed on a provisional
abstract of our own with the lane's planned outline and port list, which is no longer used.

Clock trunk
-----------

``trunk.tcl`` builds the trunk ahead of the tree builder, as the specification draws it:
an entry buffer beside the ``clk`` pin, a run along the middle of the strip to the point
halfway between ``u_lane1`` and ``u_lane2``, and two levels of equal branches to the four
lane clock pins. Two tap chains feed the top's own registers: one starts beside
``u_lane0``'s last trunk buffer and runs west to the west column, the other beside
``u_lane3``'s and runs east to the read-out, so the router's flops for ``u_lane0`` and the
read-out's for ``u_lane3`` share a branch with their lane.

The trunk is built from few, strong stages. On its double-width Metal5 a 1 mm segment has
about 0.34 kohm and 0.1 pF (``flow/common/rc_signoff.tcl``), so the wire adds some 20 ps and
a stage costs what its buffer costs, about 0.1 ns with placement estimates and more with
the end-of-life derate. Up to the twelfth pass the trunk had a ``sg13g2_buf_8`` at least
every 480 um, 16 stages from the pin to a lane, and the flat insertion delay at the slow
corner was 5.48 ns against the 5.1 ns cap. It now has ``sg13g2_buf_16`` at most 1,400 um
apart (``TOP_TRUNK_CELL``, ``TOP_TRUNK_SEGMENT`` in ``flow/harq_top/clock.mk``): the entry,
three stages to the centre, two to each pair point and one to each lane pin, seven in all,
and the lane delay stage below.
The tree stage's own estimate reads little of this gain, because it gives every clock
net the platform's single wire figure (2.49 ohm and 0.145 fF a micron), about seven times
the resistance of the double-width Metal5. It puts the lane pins at 3.50 to 3.62 ns, against
3.80 to 3.83 ns for the old trunk on the same placement. Segments of 2,000 um would save
one stage more. They were not taken, to keep margin on the 0.4 ns transition limit.

Each trunk buffer is placed on the trunk's row and locked. It keeps 1 um clear of the
TopMetal1 stripes, whose via stacks from Metal1 block Metal2 to Metal5 over every rail, and
one site clear of the other trunk buffers. Where the twelfth pass's buffers stood under a
stripe or on top of another trunk buffer, the router reached their pins with Metal2 and
Metal3 runs of up to 11 um, which the trunk report counts as faults.

The number of buffers in each tap chain (``TOP_TAP_WEST_STAGES``, ``TOP_TAP_EAST_STAGES``)
sets the delay that balances the top's registers against the lanes' own trees, which add
``TOP_LANE_LATENCY`` behind the lane pin. The clock gates hang directly on a twin of the
lane's last trunk buffer (``TOP_TAP_GATE_STAGES`` of 0), because the registers behind a
gate sit below the gate and the tree that the builder makes under it. Flat timing of the
twelfth pass (sign-off's extraction, slow corner) had the read-out's ungated registers at
4.72 to 4.95 ns and its gated words at 5.1 to 5.48 ns, with the lanes' registers at 4.77 to
5.44 ns and the west column at 5.16 to 5.21 ns, so the east chain gained a stage and the
gate chains lost theirs.

The lanes' own trees spread their registers over about 0.6 ns behind the pin, so the
skew across the core domain is set by the lanes' earliest registers against the latest
of the read-out's gated words, which cannot come earlier. One ``sg13g2_buf_16`` under each
lane's pin, after the branch's last trunk buffer (``TOP_LANE_DELAY_STAGES`` of 1), moves
every lane register later by that buffer's delay, about 0.1 ns at the slow corner. The
branch's last trunk buffer stands one buffer width and two sites beside it, towards the
pair point, and the taps stay twins of that buffer, so the top's own registers keep their
arrival.

The delay stage is placed so that one of its output fingers lies on the lane pin's Metal4
column. Only the finger 1.92 um from the cell's west edge is on the site grid, or the one
1.92 um from its east edge when the cell is mirrored, so ``trunk.tcl`` takes the first of
the two spots that no keep-out covers, before it places any other trunk buffer, and stops
if neither is free. On the sixteenth and seventeenth passes the stages of ``u_lane0`` and ``u_lane3`` are
mirrored, because a TopMetal1 stripe covers the other spot. Left to
the router, the drop of about 100 um from the trunk's row to the pin ran on Metal2 through
the strip's pin field, where the signal nets into the lanes fill Metal4, and entered the
pin on a 0.2 um Metal4 stub. ``trunk_drops.tcl`` therefore draws each drop before the
detailed route: a via stack on the finger (``Via1_YY_s``, ``Via2_YX_s`` and ``Via3_XY``,
whose stretched pads meet the minimum area) and one Metal4 run of 0.4 um on the
``clock_trunk`` rule up to the pin's top edge. The net is held as fixed wiring while the
router works, so that the other nets keep the rule's spacing from it
(``flow/common/eco_hold.tcl``), and ``trunk_drops_release.tcl`` returns it to a routed net
afterwards.
On the fourteenth pass the lanes ran from 3.406 to 4.034 ns and the gated words to 4.108
ns (skew 0.703 ns), and any lane delay between 0.074 and about 0.19 ns leaves the lanes'
own spread of some 0.63 ns.

The trunk and tap nets take the ``clock_trunk`` rule, twice the
minimum width and spacing on Metal4 and Metal5, and the tree builder is given only the
nets below the taps, on ``pclk`` and under the clock gates. After the tree, a clock net
with more than 8 loads (the builder gives the first buffer below a gate up to 16) is
split into groups of 8 behind buffers of their own, for the kit's fanout limit.

Results
-------

See the run records of the top for the placed, clock-tree and routed figures.
