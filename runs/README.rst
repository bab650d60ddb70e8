Runs
====

One row per flow run that decided something. Setup and hold are at the slow corner
with the end-of-life derate and 0.3 ns / 0.05 ns uncertainty, before the clock tree
(ideal clocks) unless the stage says otherwise. Figures of routed runs come from
sign-off's own extraction. Records of the runs are beside this
file, ``passes.md`` gives what each pass of the closure changed, in order, ``rebuild.rst``
the full rebuild of release 1.0 from a fresh clone, ``input_repair.rst`` the repair
of the input side and the views and the fourteenth pass of the top,
``wrap_latency.rst`` the rule on ``F``, the lane delay stages and the fifteenth pass, and
``second_pass.rst`` the beat that starts a second pass, the drawn lane drops and the
sixteenth and seventeenth passes with the ECO rounds of the seventeenth.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lane
     - first 52% outline
     - global placement
     - -1.21
     - not recorded
     - not recorded
     - 23 (trial global route)
     - not run
     - not recorded
     - ``lane_place.rst``
   * - lane
     - after placement and RTL fixes
     - global placement
     - +0.83
     - 0
     - -0.69 (slow), -0.29 (fast)
     - 0 (trial global route)
     - not run
     - 309,214 (21,244 cells)
     - ``lane_place.rst``
   * - top
     - first placement with the lane's placed abstract
     - detailed placement
     - -7.37
     - -2,237
     - not recorded
     - not run
     - not run
     - not recorded (49,541 synthesized logic cells)
     - ``top_place.rst``

   * - top
     - second placement, 32-word staging read-out
     - detailed placement
     - -4.12
     - -5,639
     - not recorded
     - not run
     - not run
     - 35,755 synthesized logic cells
     - ``top_place.rst``
   * - top
     - fourth placement, RTL timing fixes and repair before legalization
     - detailed placement
     - -0.42
     - -5.7
     - not recorded
     - not run
     - not run
     - 37,359 synthesized logic cells
     - ``top_place.rst``
   * - lane
     - clock tree (estimates)
     - clock tree
     - +0.10
     - 0
     - +0.15 (slow), +0.10 (fast)
     - not run
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - first route (fill before routing)
     - detailed routing, stopped at antenna repair (DPL-0036)
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not recorded
     - ``lane_route.rst``
   * - lane
     - routed, ``base`` variant, sign-off extraction
     - GDS, full sign-off
     - -1.92
     - -111.4
     - +0.057 (fast)
     - 0
     - 0 (sign-off DRC)
     - 346,000
     - ``lane_route.rst``
   * - lane
     - routed again after the timing ECO, ``eco`` variant
     - GDS, full sign-off
     - -1.82
     - -48.9
     - -0.036 (fast)
     - 0
     - 0 (sign-off DRC)
     - 348,133
     - ``lane_route.rst``

   * - lane
     - second pass, run 3, ``base``, sign-off extraction
     - GDS, parasitics only
     - -1.296
     - -46.3
     - +0.070 (fast)
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - second pass, run 3, incremental ECO
     - GDS, partial sign-off
     - -0.891
     - not recorded
     - +0.040
     - 0
     - not run (LVS: 2 opens)
     - not recorded
     - ``lane_route.rst``
   * - lane
     - second pass, run 5, clock splits, incremental ECO
     - GDS, full sign-off
     - -2.61
     - -52.4
     - met
     - 0
     - 2 (M4.d, M5.d; LVS: 2 opens)
     - not recorded
     - ``lane_route.rst``
   * - lane
     - third pass: run 5, ``base`` (the lane that the top reads)
     - GDS, full sign-off (OPEN)
     - -1.337
     - -11.05
     - +0.031 (fast)
     - 0
     - 0 (sign-off DRC; LVS clean)
     - 344,275
     - ``lane_route.rst``
   * - top
     - second pass, ``base`` variant
     - GDS, full sign-off
     - -0.785
     - -27.0
     - met
     - 0
     - no verdict (deck stopped)
     - not recorded (57,508 cells without fill)
     - ``top_route.rst``
   * - top
     - third pass: second pass's database, lane views of run 5 ``base``
     - GDS, full sign-off (OPEN)
     - -0.785
     - -27.0
     - met
     - 0
     - 0 (sign-off DRC; LVS clean)
     - 1,303,700
     - ``top_route.rst``
   * - top
     - third pass, ECO with functional constraints and a full reroute (``eco``)
     - GDS, sign-off without record
     - -1.833
     - -154.9
     - -0.019 (fast)
     - 0
     - not adopted
     - not recorded
     - ``top_route.rst``
   * - lane
     - trials from run 5's placement: ``repair_design`` after the tree; and a 1.5 ns setup margin
     - global route; the second stopped there
     - -0.758 (global route)
     - not recorded
     - -0.040 (second trial, after the tree)
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - run 6: run 5's placement, ``repair_design`` after the tree
     - GDS, sign-off subset
     - -1.284
     - -20.34
     - -0.098 (typical)
     - 0
     - not run (routing and antenna pass)
     - not recorded
     - ``lane_route.rst``
   * - top
     - port-register skew ECO (``portskew``), two routing methods
     - GDS, sign-off stopped at parasitics
     - -0.758
     - -23.2
     - not reached
     - 0
     - not run (16 trunk nets open)
     - not recorded
     - ``top_route.rst``

   * - lane
     - ``grtprof``: run 5's tree, stock repair after global routing
     - global route, stopped in the incremental route after 20 minutes
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - ``place2``: run 5's synthesis, read-data registers at the pins, ``route_repair.tcl``
     - global route with repair
     - -0.087 (before diodes)
     - -0.15
     - +0.100 (fast)
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - run 7: new window (c23c230), Metal3 at 80% for global routing
     - global route with repair; detailed routing stopped for run 8
     - -0.413
     - -0.41
     - +0.097 (fast)
     - 0 (first level's rule kept, three other clock nets lost theirs)
     - 15,466 after the first pass
     - not recorded
     - ``lane_route.rst``
   * - lane
     - run 8: run 7 with the SRAM test-input ties by pin
     - detailed routing, 0 violations after 2.4 hours; stopped in the antenna repair (ODB-0373)
     - -0.014
     - -0.01
     - +0.041 (fast)
     - 0 (no rule lost)
     - 0 (330 after ten passes, at two spots in the band)
     - not recorded
     - ``lane_route.rst``
   * - top
     - ``strip_prof`` and ``strip2``: stock repair after global routing; strip repeaters
     - global route; ``strip2`` not converged
     - -0.604 (``strip_prof``), -0.627 (``strip2`` after the tree)
     - -19.8, -67.7
     - -1.388
     - 0; 110 to 126 (``strip2``)
     - not run
     - not recorded
     - ``top_route.rst``
   * - lane, top
     - ECOs that hold the clock-rule nets (``eco_ndr``, ``portskew_ndr``)
     - GDS; sign-off routing check only
     - not run
     - not run
     - not run
     - 0
     - 1 and 2 held pin-access markers; no open
     - not recorded
     - ``lane_route.rst``, ``top_route.rst``
   * - top
     - ``rr1``: second pass's tree, lane row closed, own repair after global routing
     - detailed routing, 0 violations, antenna repair after it
     - -0.059 (sign-off)
     - -0.16
     - +0.069
     - 0
     - 0 (routing check passes)
     - not recorded
     - ``top_route.rst``
   * - lane
     - run 10: run 8's tree routed again (marks cleared)
     - detailed routing, 0 violations; antenna repair's route stopped at 780
     - -0.014 (global route)
     - -0.01
     - +0.041 (fast)
     - 0
     - 780 after the antenna diodes
     - not recorded
     - ``lane_route.rst``
   * - lane
     - run 11: port buffers at the pins (lane of record until run 18)
     - GDS, sign-off recorded (FAIL on clock sink slew)
     - -0.722 (sign-off)
     - -20.2
     - -0.057 (fast)
     - 0
     - 0 (DRC passes)
     - 356,161
     - ``lane_route.rst``
   * - top
     - third pass: from synthesis, shared staging, balanced chains (lane views of run 5)
     - GDS and port-skew ECO, sign-off recorded (OPEN: slew, levels)
     - +0.267 (sign-off)
     - 0
     - +0.074 (fast)
     - 0
     - 0 (routing check passes)
     - 1,421,500
     - ``top_route.rst``
   * - lane
     - run 12: run 11's placement, leaf split fixed, 0.35 ns useful skew at the u_in gates (not on record)
     - GDS; sign-off subset (slack, electrical)
     - -1.437 (sign-off)
     - -78.1
     - -0.009 (fast)
     - 0
     - 0 (detailed routing)
     - not recorded
     - ``lane_route.rst``
   * - top
     - fourth pass: lane views of run 11, slew overfixed by 35% (not on record)
     - GDS and port-skew ECO; sign-off subset (slack, electrical, clocks)
     - -0.170 (sign-off)
     - -6.4
     - +0.087 (fast)
     - 0
     - 0 (detailed routing)
     - not recorded
     - ``top_route.rst``
   * - lane
     - run 13: run 11 repaired on sign-off's extraction and routed again whole, last marker fixed (``reroute_fix``, not on record)
     - GDS; sign-off without record
     - -0.895 (sign-off)
     - -53.2
     - -0.089 (slow), -0.064 (fast)
     - 0
     - 0 (after ``make lane-route-fix``)
     - not recorded
     - ``lane_route.rst``
   * - lane
     - trial ``rcfit``: run 11's placement with wire figures fitted to sign-off's extraction
     - global route and its repair (stopped)
     - -1.542 (global route, fitted figures)
     - -173.6
     - +0.112 (slow)
     - not recorded
     - not run
     - not recorded
     - ``lane_route.rst``
   * - top
     - sixth pass: timing and antenna ECO on the fifth pass (``portskew_eco``, record until the seventh)
     - GDS; sign-off with record
     - +0.120 (sign-off)
     - 0
     - +0.066 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,430,177
     - ``top_route.rst``
   * - top
     - seventh pass: third timing ECO (``slew_eco2``, record until the eleventh)
     - GDS; sign-off with record
     - +0.105 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,432,772
     - ``top_route.rst``
   * - lane
     - run 14, form A: one-hot compute select and the queue's gate enables (RTL trial)
     - GDS; sign-off without record
     - -0.839 (sign-off)
     - -15.9
     - +0.056 (fast)
     - 0
     - 0 (sign-off DRC)
     - 361,984
     - ``lane_route.rst``
   * - lane
     - run 14, form B: form A with the window's own head load and the banks' gate enables
     - GDS; sign-off without record
     - -1.669 (sign-off)
     - -33.5
     - -0.151 (fast)
     - 0
     - 0 (sign-off DRC)
     - 361,162
     - ``lane_route.rst``
   * - lane
     - run 15: form B with the fitted wire figures at placement
     - global route (stopped, ``GRT-0116``)
     - not reached
     - not reached
     - not reached
     - 236
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - run 16: form A with every far clock sink split off its leaf in the tree stage
     - GDS; sign-off subset, no record
     - -1.463 (sign-off)
     - -29.0
     - passes (fast)
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - ``eco12``: run 11's ECO for hold and the clock leaf alone
     - GDS; sign-off, record not kept
     - -0.725 (sign-off)
     - -23.9
     - +0.052 (fast)
     - 0
     - 10 spacing faults, 10 shorts
     - 356,334
     - ``lane_route.rst``
   * - lane
     - ``eco13``: ``eco12`` with the route fix taking shorts against held wiring as real
     - route fix (stopped, 19 markers left)
     - not reached
     - not reached
     - not reached
     - 0
     - 18 shorts left at the route fix
     - not recorded
     - ``lane_route.rst``
   * - lane
     - run 17: combine step in the window without the compute operand registers (RTL trial)
     - global route (stopped, ``DPL-0036`` in the route repair)
     - -0.778 (global route, before repair)
     - -2.97
     - -0.034
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - run 18: combine step in the window (commit 8c1383b, record until eco20)
     - GDS; sign-off with record
     - -0.549 (sign-off)
     - -4.245
     - +0.067 (fast)
     - 0
     - 0 (sign-off DRC)
     - 350,546
     - ``lane_route.rst``
   * - lane
     - ``eco18``: run 18's ECO, setup by sizing alone
     - route fix (stopped, 10 markers left)
     - +0.226 (before routing)
     - 0
     - +0.054 (fast, before routing)
     - 0
     - 10 markers left at the route fix
     - not recorded
     - ``lane_route.rst``
   * - lane
     - ``reroute18``: run 18 sized and routed again whole
     - global route (stopped)
     - -0.935 (global route, fitted figures)
     - -8.5
     - +0.065 (fast, fitted)
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - run 19: run 18's RTL with the queue's and banks' gate enables (RTL trial)
     - global route (stopped; ``GRT-0183``, then -0.805 fitted)
     - -0.805 (global route, fitted figures)
     - -3.9
     - +0.005 (fast, fitted)
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - trial A: run 18's RTL with the fitted wire figures in every stage
     - global route (stopped; ``DPL-0036`` in the route repair)
     - -0.875 (global route, fitted figures)
     - not recorded
     - -0.364 (slow, global route)
     - 0
     - not run
     - not recorded
     - ``lane_route.rst``
   * - lane
     - run 20: fitted figures in every stage, bank select copies, queue gates off the pop (commit c6152de)
     - GDS; sign-off (not recorded)
     - +0.294 (sign-off)
     - 0
     - +0.073 (fast)
     - 0 (congestion of the repair's incremental routes cleared by detailed routing)
     - 0 (sign-off DRC)
     - 349,190
     - ``lane_route.rst``
   * - lane
     - ``eco20``: run 20's ECO, clock leaf split (record)
     - GDS; sign-off with record, SIGNOFF PASS
     - +0.295 (sign-off)
     - 0
     - +0.073 (fast)
     - 0
     - 0 (sign-off DRC)
     - 349,218
     - ``lane_route.rst``
   * - top
     - eleventh pass: fourth timing ECO on the seventh (``slew_eco3``, lane views of run 18, record until the twelfth pass)
     - GDS; sign-off with record
     - +0.105 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,432,931
     - ``top_route.rst``
   * - top
     - twelfth pass: fifth timing ECO (``slew_eco4``, lane views of ``eco20`` from the flow's SPEF)
     - GDS; sign-off with record, SIGNOFF PASS (replaced: the views were optimistic)
     - +0.105 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,432,940
     - ``top_route.rst``
   * - top
     - twelfth pass: sixth timing ECO (``slew_eco5``, lane views of ``eco20`` from sign-off's extraction, record until the thirteenth pass)
     - GDS; sign-off with record, SIGNOFF PASS
     - +0.105 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,433,000
     - ``top_route.rst``
   * - top
     - thirteenth pass: route stage from synthesis with the trunk of seven ``sg13g2_buf_16`` stages (``base``, flow of commit c76ce58 and the orientation fix)
     - GDS; timed by the ECO on sign-off's extraction
     - +0.061 (sign-off's extraction)
     - 0
     - +0.054 (fast)
     - 0
     - 0 (router)
     - not recorded
     - ``top_route.rst``
   * - top
     - thirteenth pass: first timing ECO on the route stage with the new trunk (``eco13``)
     - GDS; sign-off without record, slew failed (9 pins at the slow corner)
     - +0.086 (sign-off)
     - 0
     - +0.062 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,428,400
     - ``top_route.rst``
   * - top
     - thirteenth pass: second timing ECO (``eco13b``, lane views of ``eco20`` from sign-off's extraction, record of release 1.0)
     - GDS; sign-off with record, SIGNOFF PASS
     - +0.109 (sign-off)
     - 0
     - +0.062 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,428,700
     - ``top_route.rst``
   * - top
     - fourteenth pass: the repaired input side from synthesis, derated lane views, three ECOs (``eco13c``, record)
     - GDS; sign-off with record, SIGNOFF PASS
     - +0.125 (sign-off)
     - 0
     - +0.085 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,445,070
     - ``input_repair.rst``
   * - top
     - fifteenth pass: the rule on ``F`` from synthesis, a delay stage under each lane's clock pin, three ECOs (``eco15c``, record)
     - GDS; sign-off with record, SIGNOFF PASS
     - +0.228 (sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,446,450
     - ``wrap_latency.rst``
   * - top
     - sixteenth pass: the split word of the second pass from synthesis (41,887 cells), drawn lane drops
     - clock tree; global route with repair on placement parasitics
     - -4.17 (placement), -1.606 (tree), -2.804 (after the first timing repair)
     - -1,472.8, -8,232.4, -385.8
     - -0.012 (slow), -0.092 (fast), after the first timing repair
     - 0 after each repair (whole global routes); two earlier repairs stopped on ``GRT-0232``
     - not run
     - not recorded
     - ``second_pass.rst``
   * - top
     - seventeenth pass: the input side at the south end of the west column and control at the north end; repair on global-route parasitics
     - detailed route (``base``)
     - -3.019 (placement), -1.474 (tree), +0.027 (end of the route stage's repair)
     - -2,483.5, -7,979.6, 0
     - +0.274 (slow), +0.099 (fast), end of the repair
     - 0 in every incremental route of the repair
     - 0 (detailed route), 1 antenna net
     - not recorded
     - ``second_pass.rst``
   * - top
     - seventeenth pass: three ECOs on ``base``, the third with repeaters at the drivers still over the slew limit and a diode in the column of the clock tap over the antenna ratio (``eco17c``, record)
     - GDS; sign-off with record, SIGNOFF PASS
     - +0.122 (sign-off)
     - 0
     - +0.028 (fast)
     - 0
     - 0 (sign-off DRC)
     - 1,457,800
     - ``second_pass.rst``

Bench figures come from ``signoff run ... --only bench``; they are in the README's
table with the commit that gave them.

Stage stamps
------------

The lane and top stage rules run on content stamps (``flow/stamps.mk``). We checked them
at commit 9fd5ffe from an empty build folder, with two threads. ``make -n lane-place``
listed synthesis, floorplan and global placement, and ``make -n top-final`` every top
stage from synthesis to finish, and neither wrote a file. Without the lane views,
``make top-synth`` stopped at its synthesis stamp (cannot read ``harq_lane.lef``), as
the date-based rules of 20fd734 stopped (no rule for ``harq_lane_typ.lib``). The lane's synthesis
and floorplan then took 36 s and its global placement with the placement check 168 s
(slow setup WNS +0.863 ns, every mode clean).

After every file of the checkout was touched, ``make -n lane-place`` listed no stage and
``make lane-floorplan`` ran nothing. A comment added to ``flow/harq_lane/pdn.tcl`` redid
the floorplan only, and the result came out byte for byte the same, so global placement
was not listed. A trial TopMetal1 strap offset of 20.4 um in place of 20.0 um (not
committed) changed the floorplan database, and ``make -n lane-place`` then listed global
placement. With the file restored, ``make lane-place`` redid the floorplan (same result
as the first) and the placement, whose stamp had taken the trial floorplan in the dry
run. ``make lane-floorplan-check`` (clean), ``make lane-views top-synth`` (82 s,
every SDC object matched) and both early sign-off runs (PARTIAL, 4 checks passed each)
ran as in CI. Clock tree, routing, finish, the ECOs and the top stages after synthesis
were not run, only listed.

Until commit 72e8fa7, ``make -n`` rewrote a stamp whose inputs had changed (as with the
trial floorplan above), dating it after its results, so that the next ``make`` built them
again although nothing had changed; a dry run now only reports.
