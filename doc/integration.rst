Integration notes
=================

Wentletrap-HARQ is delivered as one hard block, ``harq_top``, a rectangle of
8,494.08 x 1,183.14 um that holds four placed copies of the lane partition
``harq_lane`` (1,701.12 x 922.32 um each) in a row along its north edge. The chip sees
only ``harq_top``. The lane's views are delivered as well, because the top's own views
and sign-off read them.

Both levels are signed off by the sign-off command (SIGNOFF PASS on record), and the
project's own checks across the hierarchy pass but for the clock trunk report, the
lane's start utilization, the comparison of the top's views with flat timing and the
slew of one clock pin in the lane against the clock-path limit. Every view below comes
from the databases of record: the lane ``eco20`` (run 20 and its clock leaf split ECO,
RTL and flow of commit c6152de, ``runs/lane_route.rst``) and the top of the seventeenth
pass, the third timing ECO on the route stage's top (``eco17c``, flow of commit f25ad25,
lane views of ``eco20`` from sign-off's extraction of the lane with derated check arcs,
``runs/second_pass.rst``). The known misses are listed at the end. Unless a row names
another run, a figure on this page comes from ``make views``, the two comparisons of
``make views-check`` and its read-back (run by hand with the target's command, since the
top's comparison fails) on those two databases with the flow of commit f25ad25, with
``VIEWS_FLOW_COMMIT`` as ``flow/views.mk`` gives it.

Views
-----

``make views`` writes one folder per level, ``build/views/harq_lane/`` and
``build/views/harq_top/``, and a ``MANIFEST`` in each that gives every file's sha256,
the variant, the database and its sha256, the commit of the flow that built it, the flow
files changed since that commit, and the commit of the view scripts.

=================================== ==========================================================
file                                content and source
=================================== ==========================================================
``LEVEL.gds``                       ``6_final.gds`` of the database, copied; the top's holds
                                    the lane's layout and the kit's SRAMs and cells
``LEVEL.lef``                       ``write_abstract_lef -bloat_occupied_layers`` of
                                    ``6_final.odb``, with each signal pin's antenna data added
                                    (see Antenna data at the ports)
``LEVEL.v``                         ``write_verilog`` of ``6_final.odb`` with every cell that
                                    has a signal pin, antenna diodes and tie cells included;
                                    fill and decap cells, which have only supply pins, are left
                                    out (139,942 at the top, 12,253 in the lane)
``LEVEL_{slow,typ,fast}.lib``       ``write_timing_model``, one OpenROAD session a corner with
                                    only that corner loaded, the functional SDC without
                                    ``set_driving_cell``, that corner's SPEF, and the
                                    end-of-life derate on the setup and hold arcs (see
                                    Derates); the top's views time the lanes through the
                                    lane's own
``LEVEL_{slow,typ,fast}.spef``      sign-off's extraction of ``6_final.odb``
                                    (``signoff run ... --only parasitics``)
``LEVEL_{func,shift}.sdc``          ``constraints/LEVEL_{func,shift}.sdc`` as committed
=================================== ==========================================================

Sign-off extracts once with the kit's rules and writes one SPEF a corner that differs only
in its capacitance unit (``*C_UNIT`` 1.12 pF slow, 1 pF typical, 0.88 pF fast), so
resistance is the same at every corner. The flow's single ``6_final.spef`` is not used.

The Liberty views model the functional mode. ``scan_en`` and ``test_mode`` are held at 0
there, so they have no arcs, and neither have the unread inputs (``paddr[1:0]``,
``pprot``, ``pwdata[31]``) nor the constant outputs (``dec_count[1:0]``, ``prdata[31]``).
``write_timing_model`` gives ``VDD`` and ``VSS`` as plain input pins with no capacitance,
not as ``pg_pin`` groups. The mode SDCs source ``constraints/end_of_life.tcl`` and the
sign-off command's ``sdc.tcl`` (which defines ``at_mean_arrival``), both by path, so they
are read from the root of this repository.

``build/harq_lane/views/`` is the lane view set that the top flow and the top's sign-off
read. Its Liberty views were timed with the flow's single SPEF, not with sign-off's
extraction as the hand-off lane views are, so the two sets differ by a few per cent (the
top's setup reads +0.120 ns at sign-off on the first and +0.015 ns in the read-back on
the second). ``flow/harq_top/lane_views.tcl`` writes them with the derated check arcs
described below, as ``make views`` does.

Derates
-------

The block is timed with the end-of-life derates of ``constraints/end_of_life.tcl``: 1.09
late and 0.95 early on cells, 1.05 late and 0.95 early on nets. The chip derates the
``harq_top`` instance as it does every cell, with its own ``-cell_delay`` derate, and adds
no ``-cell_check`` derate to it.

The two kinds of arc in the Liberty views take the derate differently. The clock-to-output
arcs and the clock tree arcs (``min/max_clock_tree_path``) carry no derate, so the chip's
cell derate applies to them once. The setup and hold arcs at the inputs already carry the
block's derates, because they fold in the block's own clock tree and input logic, and a
``-cell_delay`` derate at the chip never reaches a check arc. ``write_timing_model`` sets
every derate of its session aside while it works, so its check values have none. The view
scripts therefore time each input again after the model is written, with the derates in
place, and replace each check value by the derated one. The same search without derates
must first give back every check value of the model to within 1 ps, or the view is not
written. For the lane of ``eco20`` the derate moves the check values by up to 0.22 ns at
the slow corner and 0.10 ns at the fast one.

The chip's late cell derate of 9% also covers the block's own wires inside a
clock-to-output arc, where the block's timing gives them 5%, so setup at the outputs reads
a few picoseconds pessimistic (16 ps at most at the lane's outputs). Hold at the outputs is
exact, since both early derates are 0.95. The same holds for the lanes inside the top, whose
SDC derates the lane views as every cell.

Checking the views
------------------

``make views-check`` reads the views as the chip would: the kit's technology and cell
LEFs, the lane's LEF and Liberty, the top's netlist, SPEF and functional SDC, one session
at the slow corner and one at the fast corner. It fails, with a ``FAIL:`` line, on a
missing or empty view, a read or link error, a lane LEF and Liberty that name different
pins, an instance without a LEF master or a Liberty cell, anything but four lanes, and any
net with a load that lacks parasitics. Slack is reported, not judged. On the seventeenth
pass's views:

================================ ==================== ====================
figure                           slow                 fast
================================ ==================== ====================
instances linked                 67,376 (4 lanes)     67,376 (4 lanes)
nets with loads, unannotated     0                    0
drivers without a load           305                  305
setup WNS / TNS                  +0.122 / 0 ns        +2.983 / 0 ns
hold WNS                         +0.135 ns            +0.028 ns
================================ ==================== ====================

The make target reads slow and fast; the typical corner was not read back for these
views. Setup at the slow corner and hold at the fast one equal the top's sign-off record
(+0.122 ns and +0.028 ns). The top's comparison failed in this run, so the read-back was
run by hand with the same command as the make target. In the twelfth pass, on ``slew_eco4``, whose lane views had been
written from the flow's unscaled SPEF, the read-back read -0.041 ns against the record's
+0.105 ns; that difference led to the views for the top being written from sign-off's
extraction (``runs/top_route.rst``, twelfth pass). ``make
views-check-selftest`` (run on the twelfth pass's views) gives the check three bad
inputs in a folder of its own, and each fails as it must:

::

   FAIL: missing or empty view .../selftest/empty/harq_lane/harq_lane.lef
   FAIL: read .../selftest/truncated/harq_lane/harq_lane.lef: ODB-0292
   FAIL: link harq_top: ORD-2013

The first is an empty views folder, the second a lane LEF cut at half its length, and the
third a netlist with one cell renamed to one that no view defines. The shift mode was not
read back.

``make views-check`` also compares each level's Liberty views with the level timed flat
from the netlist and SPEF of the same views folder (``scripts/views_compare.tcl``, one
``sta`` session for each side and corner). The flat side is the level's netlist with its
SPEF, the top with the lane's netlist and SPEF under each lane instance, and the view side
is a wrapper with one instance of the view. Both read the level's functional SDC without
``set_driving_cell`` (as the views are written) and as before the clock tree, so port
delays count from the clock edge at the pin and the slacks are not the port budgets of
Port timing. For each port group (a bus or a single port) the worst setup and hold slack at
slow and fast must agree to within 20 ps, and a group timed on one side only fails. The 20
ps cover the pessimism at the outputs described in Derates, and are a third of the least
error (62 ps) that a view without the derate on its check arcs gives at the lane's inputs.
On the lane ``eco20`` (``make views-compare-harq_lane``, view minus flat slack, worst port
group):

============================ ============================== ==============================
check                        slow                           fast
============================ ============================== ==============================
input setup                  0.000 ns                       0.000 ns
input hold                   0.000 ns                       -0.000 ns
output setup                 -0.016 ns (``rd_rsp_data``)    -0.013 ns (``rd_rsp_data``)
output hold                  -0.001 ns                      -0.000 ns
============================ ============================== ==============================

Views written without the derate on their check arcs read up to +0.196 ns of input hold
and +0.220 ns of input setup at slow, and +0.088 and +0.098 ns at fast, and fail. ``make
views-check-selftest`` gives the comparison a small block in ``tests/cases/views_compare``
whose views are written that way, and a missing SPEF, and both fail.

The top's views of the seventeenth pass fail the comparison (``make
views-compare-harq_top``), with 13 slacks beyond 20 ps, as those of the fifteenth did
with 14:

============================ ============================== ==============================
check                        slow                           fast
============================ ============================== ==============================
input setup, ``rst_n``,      +0.963 and +0.976 ns           +0.453 and +0.459 ns
``presetn``
input setup, ``scan_in``     +0.046 ns                      0.000 ns
output setup                 -0.049 ns (``scan_out``),      -0.038 ns (``scan_out``)
                             -0.021 to -0.023 ns
                             (``dec_*``, ``llr_ready``)
input hold, output hold      within 0.004 ns                within 0.003 ns
============================ ============================== ==============================

The views read the reset inputs' setup better than flat timing, which the reset ports'
maximum-delay bound of the SDC sets, and the outputs' setup worse, because the top's 9%
cell derate falls on the lanes' wires that flat timing derates by 5%. The integrator
should time ``rst_n`` and ``presetn`` against the 10 ns bound of Port timing and not
against the view's setup arc. This stands as the row ``views_compare`` of
``signoff/pending``.

Outline and pins
----------------

The abstract obstructs the whole die on Metal1 to TopMetal2, so no chip wiring may cross
the block. Every signal pin is 0.72 um deep at the die edge, and the pins are fixed.

==================================================== ====== ========= ================================
pins                                                 edge   layer     place (um from the south-west corner)
==================================================== ====== ========= ================================
``llr_*`` (56)                                       west   Metal3    y 774.24 to 879.84, 1.92 pitch
``dec_*`` (108)                                      east   Metal3    y 487.68 to 693.12, 1.92 pitch
``clk``                                              south  Metal4    x 50.40
``rst_n``, ``pclk``, ``presetn``, APB (88),          south  Metal2    x 57.12 to 211.68
``test_mode``, ``scan_en``
``scan_in``/``scan_out`` [0], [3]                    south  Metal2    x 213.60 to 218.40
``scan_in``/``scan_out`` [4 + i]                     south  Metal2    under ``u_lane<i>``: x 1,320.96,
                                                                      3,084.96, 4,848.96, 6,612.96
``scan_in``/``scan_out`` [1], [2]                    south  Metal2    x 7,483.68 to 7,488.96
``VDD``, ``VSS`` (28 straps each)                    west,  TopMetal2 10 x 10 um at each strap end
                                                     east
==================================================== ====== ========= ================================

Clocks
------

``clk`` enters on the south edge 50.40 um from the south-west corner, beside the modem's
clock generator, and ``pclk`` at 59.04 um. The two clocks are asynchronous. The trunk
runs from the ``clk`` pin along the strip under the lanes on Metal4 and Metal5. The chip
should expect the insertion delay and skew below from the ``clk`` pin to the block's
registers and SRAM clock pins, derates included (``make clock-flat`` on the seventeenth
pass and lane ``eco20`` with sign-off's extraction of both, flow of commit f25ad25,
``runs/second_pass.rst``):

========== ======================= ============== ===============================
corner     insertion delay         skew           limit
========== ======================= ============== ===============================
slow       3.511 to 4.149 ns       0.637 ns       5.1 ns and 0.7 ns, met
typical    not measured            not measured
fast       1.668 to 2.014 ns       0.346 ns       met
========== ======================= ============== ===============================

The top's Liberty views carry the clock tree without derates as
``min/max_clock_tree_path`` of ``clk`` and ``pclk``. The lanes' own trees set the skew:
at the slow corner their earliest registers are in ``u_lane1`` and their latest in
``u_lane3``. In scan shift both clocks come from the tester at
25 MHz.

Port timing
-----------

The budgets are the specification's and are counted from the mean clock arrival at the
block's registers (``at_mean_arrival`` in the SDCs), so the chip's timing sees the
block's insertion delay through the Liberty views. Inputs are timed with an
``sg13g2_buf_2`` driver, ``clk`` and ``pclk`` with ``sg13g2_buf_8``. Slack is the least
over the group in the read-back of the views, functional mode:

=============================== ======== ============ ======== ============ ============
ports                           clock    outside      load     setup, slow  hold, fast
=============================== ======== ============ ======== ============ ============
``llr_*`` in                    ``clk``  4.0 ns       (input)  +0.940 ns    +0.221 ns
``llr_ready``                   ``clk``  4.0 ns       10 fF    +4.151 ns    +0.425 ns
``dec_req_*``, ``dec_ready``    ``clk``  4.5 ns       (input)  +0.643 ns    +0.116 ns
``dec_*`` out                   ``clk``  4.5 ns       10 fF    +4.081 ns    +0.176 ns
APB in                          ``pclk`` 8.0 of 20 ns (input)  +1.058 ns    +0.175 ns
APB out                         ``pclk`` 8.0 of 20 ns 20 fF    +10.183 ns   +0.295 ns
``rst_n``, ``presetn``          own      10 ns bound  (input)  +8.718 ns    no hold check
``scan_in``, ``scan_out``       own      half period  10 fF    not reported not reported
=============================== ======== ============ ======== ============ ============

In shift the scan ports have 20 ns on each side at 25 MHz. The sign-off record of the top
(``eco17c``) measures the port-register skew at 0.235 ns for ``clk`` and 0.339 ns for
``pclk`` at the slow corner, against 0.5 ns and 0.6 ns. The ECOs give the LLR inputs
0.15 ns more hold delay than the top's own view needs (``flow/harq_top/eco_port_hold.tcl``;
hold +0.221 ns at the fast corner in the read-back), so that flat timing, whose clock mean
takes the lanes' registers in, keeps their hold too (``runs/input_repair.rst``).

Power
-----

``VDD`` and ``VSS`` are TopMetal2 straps 10 um wide across the whole die, one pair every
40 um, 28 straps a net. Only the last 10 um of each strap at the west and east edges is a
pin, because the chip's ring feeds the straps there, at both ends. The lanes take their
supply from TopMetal1 straps under the TopMetal2 ones.

The specification's 3% static drop is shared out as 1.8% for the top and 1.2% for each
lane, because the drops add. Sign-off fed the grid at the strap ends only:

====== ======= =========================== ===========================================
level  share   measured                    run
====== ======= =========================== ===========================================
top    1.8%    0.23% (2.70 mV), 86.1 mW    sign-off record of the seventeenth pass
                                           (``eco17c``), flow of commit f25ad25
lane   1.2%    0.14% (1.62 mV), 12.6 mW    sign-off record of ``eco20``, commit
                                           48203cc
====== ======= =========================== ===========================================

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous and active low. Each must stay
low for at least 160 ns with both clocks running, and they may be asserted together or
alone, in either order. The block synchronizes each into both domains, so the chip need
not. The SRAM contents survive both resets. During a reset of its domain no port accepts
a transfer (the interface specification gives what each reset clears).

Test
----

``test_mode`` and ``scan_en`` are static and must be tied to 0 in functional use. In
scan shift both are 1: ``test_mode`` holds both resets inactive and opens the clock
gates, and no chain mixes ``clk`` and ``pclk`` flops. Each lane chain enters its lane at
``scan_in[4 + i]`` and continues after the lane through a share of the top's ``clk``
flops, so that the seven ``clk`` chains have one length (``make top-scan`` on the
seventeenth pass's routed netlist ``eco17c`` with the netlist of the lane views of
``eco20``):

========== ========== ============== ===========================================
chain      clock      length         flops
========== ========== ============== ===========================================
0, 1, 2    ``clk``    2,846 each     the top's ``clk`` flops
3          ``pclk``   1,098          the top's ``pclk`` flops
4 to 7     ``clk``    2,845 each     ``u_lane<i>`` (2,542), then 303 of the top's
                                     ``clk`` flops
========== ========== ============== ===========================================

That is 21,016 scan flops, none off a chain, and a scan shift through every chain of that
netlist passes (3,102 shift cycles on the longest chain). The SRAMs are in no chain. Their BIST port
is tied off (``A_BIST_EN``, ``A_BIST_CLK`` and the BIST address, data and mask at 0) and
``A_DLY`` is tied to 1 as the datasheet asks, so the block gives no access for a memory
test.

Layers and keep-outs
--------------------

The lanes route on Metal1 to Metal5 and TopMetal1 and obstruct all of them. The top's
signals route on Metal2 to TopMetal1, and TopMetal2 carries power only (no signal wire on
TopMetal2 in the sign-off record). The chip keeps out of the whole block on every layer.

Antenna data at the ports
-------------------------

``write_abstract_lef`` gives pins, sizes and obstructions but no antenna data. ``make
views`` adds to each signal pin the gate area (``ANTENNAMODEL OXIDE1``,
``ANTENNAGATEAREA``) of every input behind it and the diffusion area
(``ANTENNADIFFAREA``) of every driver and diode on it, taken from the kit's cell and SRAM
LEFs and, at the top, from the lane's own abstract.

=========== ============================================ =================================
level       inputs                                        outputs
=========== ============================================ =================================
top         122 of 128 with 0.109 to 2.902 um2 of gate,  146 with 0.299 to 5.654 um2 of
            8 of them with a diode (2.015 um2 or more);  diffusion
            the 6 unread inputs have none
lane        143 with gate area, 142 of them with a       77 with 0.707 to 0.709 um2 of
            diode (2.015 um2 or more of diffusion)        diffusion
=========== ============================================ =================================

The abstracts give no ``ANTENNAPARTIALMETALAREA`` or cumulative ratios, so the metal
that the block itself puts on a pin's net is not counted at the chip. With no diode
behind most of the top's inputs, the chip's wire to each must keep within the kit's
ratio for that gate area, or the chip adds a diode.

Known limitations
-----------------

Each row of ``signoff/pending`` is a miss of the views' databases:

* Lane start utilization: 49.6% of the frozen outline against 52% +/- 2 (the floorplan
  and partition checks).
* Trunk report: 34 faults, all at the top, where the trunk buffers are reached by short
  Metal2 jogs and Via2 and Via3 stacks; the drops from the lane delay buffers to the
  lane clock pins and the lane's ``clk`` from its port have none.
* Read-out rate: 106 of 188 LTE block sizes read out slower than 720 cycles per 649
  beats at one buffer placement or more, most of them below ``K`` = 1,024.
* The top's views against flat timing (Checking the views above).

Beside those rows, the lane's clock pin ``u_window/clock_span_2811282/A`` reads 0.407 ns
of slew at the slow corner against the SDCs' clock-path limit of 0.4 ns (``make
clock-path-slew``; README, Known issues), which the sign-off command does not judge on a
propagated clock. The lane's release run catches 24 of 30 mutants with the design's own
bench, where a release needs 85%. This is a verification figure and does not change the
views.

Flat timing passes with 28 ps of hold at the fast corner, in both modes (``make
flat-timing`` on the two records, ``runs/second_pass.rst``).

Not measured: typical-corner insertion delay and the read-back in shift mode.

