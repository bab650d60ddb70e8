Checks across the hierarchy
===========================

``harq_top`` holds four copies of the hardened lane, ``u_lane0`` to ``u_lane3``. The
sign-off command judges each level on its own, and at the top a lane is only its abstract
and its Liberty view. A path that crosses a lane's pins, the clock over the whole tree, the
trunk rule and the partition figures are therefore measured by four scripts of our own,
which read both levels together. Each of them fails on a missing input, a tool that will
not start, a report it cannot read and a figure it cannot decide, as well as on a miss.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - fails on
   * - ``make flat-timing``
     - ``scripts/flat_timing.sh``, ``scripts/flat_timing.tcl``
     - both netlists and SPEFs, the mode's SDC, one corner a session
     - negative setup or hold slack, an unannotated net in a routed run
   * - ``make clock-flat``
     - ``scripts/clock_flat.tcl`` (through ``flat_timing.sh --clock``)
     - as above, func mode
     - insertion delay over 5.1 ns, skew over 0.7 ns
   * - ``make trunk-report``
     - ``scripts/trunk_report.tcl``
     - the routed databases of both levels
     - a trunk segment off Metal4 and Metal5, or under twice the minimum width or spacing
   * - ``make partition-check``
     - ``scripts/partition_check.tcl``
     - the top's placed or final database, the lane's synthesized and placed databases
     - start utilization off 52% by more than 2 points, a channel over 100 um, lanes out of
       one row
   * - ``make clock-path-slew``
     - ``scripts/clock_path_slew.tcl`` (:doc:`own_checks`, Clock-path slew)
     - the sign-off folders of both levels, every mode and corner
     - a clock network pin over the SDC's ``-clock_path`` limit of 0.4 ns
   * - ``make flat-checks-selftest``
     - ``flow/flat_checks.mk``
     - the bad cases in ``tests/cases``
     - any check that passes its bad case

Results go to ``build/flat_checks``, one folder a check, each with its log and a CSV table.

Flat timing
-----------

The script links the top's netlist with the lane's netlist, so that every lane instance is
the lane's own gates, and reads the top's SPEF and, for each lane instance, the lane's SPEF
with ``read_spef -path u_laneN``. Each session loads one corner (the kit's standard-cell
Liberty and the run-time copy of the SRAM view in ``build/harq_lane/lib``, which carries
the corrected ``A_DOUT`` capacitance limit) and one mode's SDC,
``constraints/harq_top_func.sdc`` or ``constraints/harq_top_shift.sdc``, with the clocks
propagated. The SDCs source the end-of-life derates, so every figure is derated. There are
four sessions: func and shift at the slow and the fast corner.

Note that the SDC's port budgets count from the mean clock arrival, which the flat session
measures over every register of the design, the lanes' included. The top's own sign-off
sees only the top's registers, so the two can place a port budget slightly differently.

Each session reports these figures.

* Setup and hold WNS and TNS, with the worst path of each.
* Hold on the lane boundary, for each lane and each of two bus groups, in both directions.
  The router's group is the update and clear buses (``upd_*``, ``clr_*``), the read-out's
  the request and response buses (``rd_*``). These are the short paths of design review
  finding R12, where the top's flop and the lane's pin flop hang off different branches of
  the tree.
* Hold at the SRAM inputs of each lane (every input pin but ``A_CLK``), the long hold of
  finding R10.
* The count of drivers whose net is loaded but has no parasitics. A routed run fails on
  any. Outputs that drive nothing (the tree's dummy loads) and tie cells are left out. The
  tie cells carry a constant, and a tie net that has its cell's name is never found in the
  SPEF, because the reader takes the cell's name first.

The inputs are the final databases and SPEFs of both levels (``6_final.odb``,
``6_final.spef``). The netlists are written from the databases in the run, because the
flow's ``6_final.v`` leaves out the antenna diodes, whose pins the SPEF names. With
``6_final.v``, 44 driven nets lost their parasitics, three inside each lane and 32 top nets
that drive lane pins with diodes behind them. The flow's SPEF is extracted with the kit's
nominal rules. For each corner's own
parasitics, the sign-off runs' ``parasitics/CORNER.spef`` can be given with ``--top-spef``
and ``--lane-spef``, where ``{corner}`` in the path stands for the corner.

Before a level is routed, ``--no-top-spef`` (or ``--no-lane-spef``) writes that level's
netlist and placement parasitics from its database (``--top-odb`` and ``--lane-odb``, by
default ``3_place.odb`` and ``4_cts.odb``) and marks every figure as an estimate. A top
without a clock tree is timed with ideal clocks, since its unbuffered clock net would
swamp every figure. Such a run can only say ``ESTIMATE`` or ``FAIL``, never ``PASS``, and a
routed run with no tree at the top fails.

Insertion delay and skew
------------------------

``scripts/clock_flat.tcl`` uses the same session in func mode, at the slow and the fast
corner, and takes every ``clk`` register clock pin (clock gates aside) and every SRAM clock
pin (``A_CLK``) of the flat design. The insertion delay at a pin is the late arrival of the
rising clock edge, derates included, as in the lane's own clock report. The skew is the
latest insertion less the earliest. The limits are the specification's: 5.1 ns of insertion
delay and 0.7 ns of skew. The report gives the figures for the top's own registers and for
each lane, then over the whole design, and lists the 16 SRAM clock pins. A top without a
clock tree fails this check.

Trunk report
------------

The trunk nets are found by query in each routed database.

.. list-table::
   :header-rows: 1

   * - level
     - trunk nets
   * - top
     - every net from the ``clk`` port, through the trunk buffers, to a lane's ``clk`` pin,
       traced back from each of the four pins. A cell on the way that is not a buffer or
       an inverter fails the check.
   * - lane
     - the ``clk`` port net and the output nets of the buffers that it drives, the same
       nets that the lane's clock-tree script gives the trunk rule
       (``flow/harq_lane/cts.tcl``)

Every wire segment and via of those nets is one row of ``trunk.csv``: level, net, its
non-default rule, kind, layer, corners in um, width, the minimum width allowed, the spacing
to the nearest shape of another net on the same layer, the minimum spacing allowed, that
shape's owner and the verdict. Width and spacing must be at least twice the layer's minimum
from the technology LEF (0.40 um and 0.42 um on both layers). Spacing counts the wires and
vias of every other net (each via by its metal on the layer), the supply wires and vias,
block pins, instance pins and macro obstructions, and is searched up to 5 um away. It is the distance between the two rectangles, so a
corner-to-corner gap is measured along the diagonal.

The layer rule is as follows.

* Wires on Metal4 and Metal5 are trunk and are held to the width and spacing rule. The
  vias between them (``Via4``) are trunk as well. They are listed, but their landing metal
  is drawn at the via's own size, so only the wires are held to the rule.
* A drop to a standard cell's pin is pin access. Vias from ``Via1`` to ``Via3`` and wires
  on Metal1 to Metal3 are allowed only where they lie entirely over the outlines, grown by
  0.5 um, of the cells that have a pin on the net (two abutting cells count as one area).
  They are listed as ``stub`` and ``stub via`` and are not held to the width and spacing
  rule, since they are drawn at the lower layers' own width. The lanes' clock pins and the top's ``clk`` port are on Metal4, so
  they need no stub.
* Anything else fails: a wire below Metal4 away from the cells on the net, a wire or via on TopMetal1 or
  above, or a via that reaches above Metal5.

At the top the lanes are abstracts whose obstructions cover their own clock pins, so their
obstructions are left out of the spacing search. The lane's wiring beside its clock pin is
judged in the lane's own database. The check ends with one line, ``trunk: PASS`` or
``trunk: FAIL`` with the count of faults. It judges both levels by default. While one of
them is not routed, ``TRUNK_LEVELS`` can name the other, and the verdict line names the
levels judged.

Partition utilization and channels
----------------------------------

Utilization is the standard-cell area over the lane's core less its four SRAMs with their
10 um halos, as in the lane's physical design. At the start it is taken from the
synthesized lane (``1_synth.odb``, without the buffers that ABC inserts) and must be 52%
within 2 points. As placed it is taken from ``3_place.odb``, fill left out, and is reported
only. The top's database gives the four ``harq_lane`` instances, which must be
``u_lane0`` to ``u_lane3`` from west to east, at the same height, with the top's lane
abstract the size of the lane database. Each channel between two lanes must be at most
100 um wide and hold no standard cell.

Bad cases
---------

``make flat-checks-selftest`` runs each check on a bad case and on a missing input, and
fails unless every one of them fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - check
     - bad case
     - expected failure
   * - trunk report
     - ``tests/cases/trunk_report/off_rule.def``: a small layout with a first-level
       wire at the minimum width, a Metal3 wire away from any pin, and a double-width
       Metal5 wire 0.2 um from another net
     - one width, one layer and one spacing fault, and nothing else
   * - partition check
     - ``tests/cases/partition_check/wide_channel.def``: four lanes with a 150 um channel
       and one lane 30 um out of the row
     - the channel and the row
   * - flat timing
     - ``tests/cases/flat_timing/slow_update.spef``: 200 pF on each lane's ``upd_valid``
       port net
     - setup, with the worst path ending at a lane's ``u_in/pin_valid`` flop
   * - insertion delay and skew
     - ``tests/cases/clock_flat/slow_clock_pin.spef``: 200 pF on each lane's clock port net
     - insertion delay over 5.1 ns
   * - trunk report, partition check, flat timing
     - a database or netlist that does not exist
     - ``cannot read``

The timing cases take the placed top and the lane's latest database from the clock tree
on, with the bad SPEF in place of the lane's parasitics. Until the top has a clock tree the
clock check fails on the real design as well, so its bad case shows the failure but does
not yet tell it apart from the real one.

Results
-------

The lane is routed, the top is placed and has no clock tree yet, so none of the figures
below is a sign-off result. The runs used the lane's ``6_final.odb`` with its
``6_final.spef``, and the top's ``3_place.odb`` from its last completed placement, whose
parasitics come from placement.

Flat timing was run as ``scripts/flat_timing.sh --no-top-spef`` (four sessions, about two
minutes). It is an estimate, and with no tree at the top every clock is ideal, the lanes'
included.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - boundary hold (ns)
     - SRAM input hold (ns)
     - verdict
   * - func
     - slow
     - -4.116
     - -5,741.5
     - 0.329
     - 1.441
     - 0.329
     - FAIL
   * - func
     - fast
     - 1.637
     - 0
     - 0.137
     - 0.621
     - 0.143
     - ESTIMATE
   * - shift
     - slow
     - 3.380
     - 0
     - 0.329
     - 1.442
     - 0.329
     - ESTIMATE
   * - shift
     - fast
     - 6.330
     - 0
     - 0.137
     - 0.621
     - 0.143
     - ESTIMATE

Every loaded net was annotated. The setup miss at func and slow lies inside the top's
read-out (``u_readout/retire_group[1]`` to ``u_readout/u_cache/entry[30].word[34]``), not
across a lane boundary. The placed top has not been through timing repair, which its flow
runs after the clock tree. The boundary figures of finding R12, in func mode, are these.

.. list-table::
   :header-rows: 1

   * - lane
     - router bus, slow / fast (ns)
     - read-out bus, slow / fast (ns)
   * - ``u_lane0``
     - 1.811 / 0.811
     - 4.283 / 2.331
   * - ``u_lane1``
     - 2.664 / 1.366
     - 3.438 / 1.799
   * - ``u_lane2``
     - 3.512 / 1.956
     - 2.386 / 1.156
   * - ``u_lane3``
     - 4.624 / 2.530
     - 1.441 / 0.621

With ideal clocks these leave out the parting of the clock branches that R12 is about, so
R12 stays open until the top has its tree. The SRAM input hold is taken with ideal clocks
too, and differs from the lane's own figure with its propagated tree.

Insertion delay and skew fail at both corners, as they must without a tree at the top.
The ``clk`` port drives 1,699 pins directly, so the figures (89.5 ns of insertion at the
slow corner) measure an unbuffered net and nothing of the design's tree.

The trunk report was run on the lane alone (``TRUNK_LEVELS=lane``), since the top is not
routed. The lane's first level is ``clk``, ``delaynet_37_clk`` and ``clknet_0_clk``. It
has 29 wire segments on Metal4 and Metal5 (13 on Metal4, 627 um, and 16 on Metal5, 488 um)
and 16 ``Via4`` vias, all 0.400 um wide, with the nearest shape of another net at 0.456 um.
Two short wires and 24 vias are pin access. The report fails with 5 faults.
``clknet_0_clk``, the output of the root buffer ``clkbuf_0_clk``, leaves the cell on Metal2
(3.6 um, up to 2.6 um above the cell's top edge) and turns onto a 2.1 um Metal3 jog, with
a ``Via2`` and a ``Via3`` there, before it reaches Metal4 at (944.6, 535.5) um.

.. list-table::
   :header-rows: 1

   * - partition figure
     - value
     - limit
   * - start utilization, ``1_synth.odb``
     - 52.0% (15,323 cells, 228,682 um2)
     - 52% within 2 points
   * - utilization as placed, ``3_place.odb``
     - 66.0% (18,674 cells, 290,268 um2)
     - reported only
   * - channels ``u_lane0`` to ``u_lane1``, ``u_lane1`` to ``u_lane2``, ``u_lane2`` to ``u_lane3``
     - 62.88 um each, no cells
     - 100 um
   * - lane row
     - ``u_lane0`` to ``u_lane3`` west to east, one bottom edge
     -

The partition check passes on the top's ``3_place.odb``. ``make flat-checks-selftest``
passes, which means that all seven of its cases failed for the expected reason (about one
minute).

Not run yet: flat timing with the top's extracted SPEF and a built tree, which alone can
close R10 and R12 across the levels, the insertion delay and skew of the whole tree, and
the trunk report of the top.
