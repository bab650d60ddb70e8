# Wentletrap-HARQ

Wentletrap-HARQ is the LTE downlink turbo de-rate-matching and HARQ soft-combining unit
of an automotive telematics modem, as a hard block in IHP SG13G2 at 100 MHz. It takes
demapped 6-bit LLRs eight a cycle, descrambles them, walks the inverse circular buffer
of each code block, and combines every LLR as a 4-bit soft value into a HARQ buffer of
262,144 soft values in 16 SRAM banks. The turbo decoder reads a code block back in
natural order, eight triples a cycle. Parameters come over APB4 on their own clock. The
top level `harq_top` holds four copies of the hardened lane partition `harq_lane`,
each with four of the banks.

![Routed top level](doc/harq_top_routed.png)

The routed top level (eleventh pass, the top's record: the fourth timing ECO `slew_eco3`
on the seventh pass's `slew_eco2`, scripts of commit 52a259f; 8,494 x 1,183 um): the four lanes (blue) in a row, the input side in the west column
(address generator purple, descrambler and input magenta, router green, APB and crossings
grey), the read-out in the east column (orange) and the strip under the lanes. Drawn by
`scripts/layout_picture.py` from the routed DEF (`python3 scripts/layout_picture.py
6_final.def doc/harq_top_routed.png 900` with the kit's tech and cell LEFs and the lane's
LEF; cells only, wires not drawn). The
lane's own picture (run 18, RTL and flow of commit 8c1383b) is `doc/harq_lane_routed.png`.

**Status: not signed off.** Both levels are routed to GDS and have full sign-off runs on
record. The lane's record is run 18 (RTL and flow of commit 8c1383b, in which the
combine step moved from the banks into the window): SIGNOFF OPEN, with setup -0.549 ns
at 18 endpoints and 63 slew pins open in `signoff/pending`; hold, the clock checks, DRC,
LVS, antennas, routing and IR drop pass. The lane's earlier record, run 11, said SIGNOFF
FAIL (clock sink slew) with setup -0.722 ns at 80 endpoints, hold -0.057 ns and 113
slew pins. The top's record is the eleventh top pass (`slew_eco3`: a fourth timing ECO,
for the lanes' read-out outputs once run 18's views replaced run 11's): SIGNOFF OPEN,
levels only, with setup, hold, slew, antennas, port skew, DRC, LVS and IR drop met
(`runs/top_route.rst`, eleventh pass). The lane's start utilization fell to 49.4% of its
frozen outline with the new RTL, against 52% +/- 2, and stands as a pending row until
the outline is set again. The RTL is frozen at
commit 9d6cddf, with three changes since that failing reports asked for: the window's
merge register (commit c23c230), the read-out's staging shared per issue port (commit
56b8ae6, `readout_rate`) and the combine step in the window (commit 8c1383b, the lane's
setup miss).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, new transmission (`bench_newtx_cycles`) | at most 14,400 cycles | 10,813 | the recorded sign-off runs of both levels (bench `workload`, RTL of 8c1383b) |
| throughput, retransmission (`bench_retx_cycles`) | at most 14,400 cycles | 10,816 | the recorded sign-off runs of both levels (bench `workload`, RTL of 8c1383b) |
| read-out of a K = 5,184 block (`bench_readout_cycles`) | at most 720 cycles | 680 | the recorded sign-off runs of both levels (bench `workload`, RTL of 8c1383b) |
| read-out of every LTE block size | completes, data as the model | 188 of 188 | `harq_extra_tb +test=readout_sizes`, RTL of commit 56b8ae6 (`runs/readout_sizes.rst`) |
| combine latency without contention | at most 12 cycles | 10 cycles over 30 beats | `make combine-latency` in the CI dry run at commit dd79f0d (RTL of 8c1383b; the same by hand at 8c1383b) |
| no control output unknown after reset (four-state) | none | none at either level | `make reset-xcheck` in the CI dry run at commit dd79f0d (RTL of 8c1383b) |
| end-of-life derate, transition limits and uncertainty in every SDC | present | all six SDCs (the top's flow SDC added) | `make sdc-check` in the CI dry run at commit dd79f0d |
| bench runs on RTL | all pass | 16 of 16 (12 runs, clock, reset and top checks) at the top, 15 of 15 at the lane | the recorded sign-off runs of both levels (lane run 18, configuration of commit e9a6c8b; top eleventh pass, configuration of commit 37e49aa; RTL of 8c1383b) |
| coverage, lines and branches | 90% | top 99.2% and 98.8%; lane 99.5% and 99.4% | the recorded sign-off runs of both levels (same runs) |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 of 30 / 16 of 20; lane 30 of 30 / 20 of 20 | the recorded sign-off runs of both levels; the top's survivor `dummies` in `rtl/cb_addr_gen.v` is never read after a reset (`doc/design_review.rst`, `tb/README.rst`) |
| lane logic cells (synthesis) | about 15,000 planned, 45,000 sign-off ceiling | 13,086 (2,526 flops, 18 clock gates); 15,274 before the combine step moved into the window | lane synthesis, `WINDOW_DEPTH` 8, commit 8c1383b (specification, unit table) |
| top logic cells (synthesis, without buffers) | 28,000 planned, 42,000 sign-off ceiling | 40,235 (read-out 25,215); sign-off's size count 40,215 | top synthesis of the third pass, RTL of 56b8ae6 (specification, unit table) |
| lane partition utilization at start | 52% | 49.4% (open, row `lane_floorplan:utilization`); 52.0% at commit 43ce1a7, 53.1% at c23c230 | `make lane-floorplan-check` and `make partition-check` on the RTL of commit 8c1383b (outline frozen; `doc/physical.rst`, Floorplan) |
| lane setup WNS at global placement, slow corner, end of life | no worse than -0.5 ns | +0.76 ns | `make lane-place`, commit 2da190e |
| top setup WNS at placement, slow corner, end of life | no worse than -0.5 ns | -0.42 ns | `make top-place`, commit bb5cea4 (`runs/top_place.rst`) |
| channels between lanes | at most 100 um | 62.88 um | `make partition-check`, commit 43ce1a7 |
| strip track use east of `u_lane0` | within the strip | 514 wires on 836 tracks (61.5%) | top placement, commit bb5cea4 |
| lane, routed: setup / hold at sign-off | at least 0 | -0.549 ns (slow, 18 endpoints) / +0.067 ns (fast) | `signoff run signoff/harq_lane.toml --record`, lane run 18 `base` (RTL and flow of commit 8c1383b), configuration of the commit that records it (`runs/lane_route.rst`, `runs/signoff.csv`); verdict SIGNOFF OPEN (slack, electrical). Run 11 read -0.722 ns (80 endpoints) / -0.057 ns |
| lane: slew, capacitance, fanout; clock sink slew (typ) | 0.8 ns data, kit limits; 150 ps | 63 pins (slow), none, none; passes | the sign-off run of the row above (run 11: 113 pins; 338.75 ps at 3 sinks of one leaf) |
| lane: DRC, LVS, antennas, routing, IR drop | clean, the lane's 1.2% share of the 3% | clean, clean, clean, clean, pass | the sign-off run of the row above |
| top, routed: setup / hold at sign-off | at least 0 | +0.105 ns (slow) / +0.065 ns (fast); every mode and corner passes | `signoff run signoff/harq_top.toml --record`, eleventh top pass `slew_eco3` (the fourth timing ECO, scripts of commit 52a259f, on the seventh pass; RTL of 56b8ae6, lane views of run 18), configuration of commit 37e49aa (`runs/top_route.rst`, `runs/signoff.csv`); verdict SIGNOFF OPEN (levels only) |
| top port-register skew | at most 0.5 ns | 0.414 ns | the sign-off run of the row above (port-skew ECO of the fifth pass) |
| top slew, capacitance, fanout | 0.8 ns data, kit limits | none at any corner | the sign-off run of the row above (the sixth pass had 8 pins, the fifth 220, the third 473) |
| top antennas | none over the ratio | none | the sign-off run of the row above (diodes by the four ECOs) |
| top DRC, LVS, IR drop, routing check | clean, the top's 1.8% share of the 3% | clean (lanes as signed black boxes), clean, 0.22%, pass | the sign-off run of the row above (power 83.6 mW in `workload`) |
| top levels (the lane's own run is PASS) | PASS | OPEN: the top reads the views of lane run 18, the lane of record, whose own record is SIGNOFF OPEN | the sign-off run of the row above |
| top detailed routing | no violations | 0 open nets; 4 spacing markers against held wiring, clean at sign-off's DRC | the ECO of `slew_eco3` (`make top-eco TOP_ECO_SOURCE_VARIANT=slew_eco2 TOP_ECO_VARIANT=slew_eco3`), run end to end by its make rule, commit 52a259f (`runs/top_route.rst`, eleventh pass) |
| insertion delay and skew, flat, slow / fast | 5.1 ns, 0.7 ns | 5.483 ns, 0.763 ns / 2.333 ns, 0.362 ns | `make clock-flat` on the eleventh pass (`slew_eco3`) and lane run 18 with the parasitics of their recorded sign-off runs, scripts of commit 4ee7b20, run at commit 37e49aa (`runs/top_route.rst`, "Checks across the hierarchy of the eleventh pass") |
| flat timing, func, slow | setup and hold at least 0 | setup -0.510 ns (inside the lanes, the lane's own miss), hold +0.203 ns; fast hold -0.007 ns at the input `llr_count[0]` (both modes); shift slow passes | `make flat-timing`, same databases and scripts |
| trunk report of the routed levels | clean | 90 faults (all at the top; the lane's clk has none) | `make trunk-report`, same databases and scripts |
| hand-off views read back | every view loads, links and is annotated | 66,126 instances linked, no net unannotated; slow setup +0.105 ns, fast hold +0.065 ns (reported, not judged) | `make views views-check` on the eleventh pass and lane run 18, commit 37e49aa (`runs/top_route.rst`) |
| scan shift through every chain | all chains | 8 of 8 chains, 20,802 flops, pass; `clk` chains of 2,760 and 2,856 flops, the `pclk` chain 1,098 | `make top-scan` on the eleventh pass's routed netlist (`slew_eco3`, commit 37e49aa) with the netlist of the lane views of run 18; the lane's own chain (2,526 flops) passes `make lane-scan` |
| top layout cells beside synthesized logic cells | none | 66,122 cells placed (sign-off's count) against 40,215 logic cells | the top's record run, eleventh pass's `slew_eco3` |
| read-out rate at every LTE block size (`readout_rate`, `readout_rate_all`) | after the first beat, at most 720/649 cycles a beat | 101 of 188 sizes over (89 of the 91 below K = 1,024; worst K = 40 at 2.67, K = 2,016 at 1.43 cycles a beat; K = 6,144 passes), fails | `harq_extra_tb`, RTL of 56b8ae6 (`runs/readout_sizes.rst`) |
| lane timing view, pin capacitance | none beyond the cell pins | outputs 0 pF, inputs at most 18 fF (was up to 0.40 pF) | view written from lane run 11's global route (`runs/lane_route.rst`) |

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 with
NumPy, KLayout, and rumur for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants at both levels, the lane through global placement with its floorplan check, the top's synthesis, the own reset, latency and SDC checks, and early sign-off of both levels (about 15 minutes) |
| `make signoff` | every level from a clean checkout to GDS with the stages of its variant of record, `signoff run --record` at both levels, the hand-off views and their read-back, the scan simulations and the own checks, with each step's verdict and wall-clock time in `build/signoff_all/times.txt` (`scripts/signoff_all.sh`; hours, outside CI) |
| `make model` | the Murphi models of the lane's protocol and pipeline (outside CI) |
| `make model-test` | the reference model's unit tests |
| `make bench`, `make mutants` | `signoff --only lock,design,bench` and the mutant check at both levels |
| `make lane-final`, `make lane-views` | the lane to GDS and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF) from the variant of record (`flow/variants.mk`, `base`) |
| `make lane-eco` | the lane's timing ECO after routing (`eco` variant): repair on sign-off's extraction (`LANE_ECO_SCOPE=hold` for the clock leaf split and hold alone, `size` for setup by sizing alone), a detailed route of the changed nets with every net away from the changed cells held, antenna diodes (`eco_antenna.tcl`) and the last markers routed again (`route_fix.tcl`); not part of `make signoff` (on run 11 it left 2 markers, and for hold alone shorts against held wiring, `runs/lane_route.rst`) |
| `make lane-reroute` | the lane repaired on sign-off's extraction of its routed database (`LANE_ECO_SCOPE` as for `make lane-eco`) and then routed again whole (`reroute` variant; `LANE_ECO_SOURCE` and `LANE_BASE_RC` name another routed lane and its extraction) (`runs/lane_route.rst`) |
| `make lane-record` | the lane's variant of record (`flow/variants.mk`), with the stages that it needs |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top level by stage |
| `make reset-xcheck`, `make combine-latency`, `make sdc-check`, `make own-checks-selftest` | the own four-state reset, combine latency and SDC checks, and their bad inputs |
| `make flat-timing`, `make clock-flat`, `make trunk-report`, `make partition-check`, `make flat-checks-selftest` | flat timing, flat insertion delay and skew, the clock trunk report and the partition outline check |
| `make lane-scan` | scan shift simulation through the lane's chain in its final netlist |
| `make top-scan` | scan shift simulation through all eight chains of the routed top and its lanes |
| `make top-port-skew` | the top's port-register skew ECO (`portskew` variant), with the clock-rule nets held (`runs/top_route.rst`) |
| `make views`, `make views-check` | hand-off views of both levels with a manifest, and their read-back in OpenROAD (`doc/integration.rst`) |
| `make top-eco` | the top's timing and antenna ECO on the port-skew ECO's database (`portskew_eco` variant, the top's database of record; `TOP_ECO_SOURCE_VARIANT=base` runs it on the route stage's top as `eco`), with the open nets and last markers routed again (`runs/top_route.rst`) |
| `make top-slew-eco` | a second timing ECO on `portskew_eco` (`slew_eco` variant): repeaters on the far loads that miss slew on sign-off's extraction, then the same repair, routes and diodes (`runs/top_route.rst`) |
| `make top-record` | the top's variant of record (`flow/variants.mk`, `slew_eco3`) with the stages that it needs: `top-final`, `top-port-skew`, `top-eco`, `top-slew-eco`, `top-slew-eco2`, `top-slew-eco3` (a fresh build runs every ECO with the committed `eco.tcl`; the record's `slew_eco` was made before its setup repair kept buffers) |
| `make rc-fit` | wire capacitance and resistance by layer fitted to sign-off's extraction of a routed database (`RC_FIT_ODB`, `RC_FIT_SPEF`; default the lane of record and its recorded run); prints the table for `flow/common/rc_signoff.tcl` and changes no file |

## Closed in the second pass

- RTL freeze, at commit 9d6cddf.
- The second review's cases S1, S2, S3, S5 and S6 each have a directed bench run that
  passes (`tb/README.rst`, `doc/design_review.rst`).
- Top: clock crossings listed (the crossings check passes), clock fanout within 8, hold
  at both corners, scan enable buffered, the M4.b markers of the first top removed at
  their cause, a scan shift through all eight chains.
- Lane: clock sink slew within 150 ps at the typical corner (second pass).

## Closed in the third pass

- The top reads the views of a lane whose own sign-off run is on record (run 5,
  `base`), and `make signoff`, the flat checks and the scan simulation read the same
  variant (`flow/variants.mk`).
- Lane: DRC, LVS, antennas, routing and parasitics pass (the second pass's ECO had left
  the first clock level open).
- Top: DRC and LVS pass, with the lanes as signed black boxes; the top's DRC now takes
  20 minutes.

## Fourth pass

- Lane window (commit c23c230, asked for by the lane's setup miss): a merge register
  between the lookup and the entries, one-hot hit selection and the read grant from
  registers, so no single-cycle path runs from the hit flags through the read arbiter
  into the entries. Modelled first (Murphi pipeline model, 4,413,490 states, no error),
  latency and throughput unchanged, new lane bench cases for each bypass.
- Lane route stage: repair after global routing (`route_repair.tcl`), 3 to 5 minutes in
  place of a stock repair that did not end, read-data registers at the SRAM pins, and
  the SRAM test-input ties gathered by pin. On the new window: setup -0.014 ns and one
  slew pin at global route (run 8).
- ECOs keep the nets on clock rules whole (`flow/common/eco_hold.tcl`): the detailed
  router re-read those nets and broke them even untouched; the lane ECO and the top's
  port-skew ECO now end with no open net (`flow/common/net_opens.py`) and pass sign-off's
  routing check. The top's port-skew ECO is now the top's database of record: its
  sign-off run passes clocks (port-register skew 0.391 ns), DRC and LVS.
- Hand-off views (`make views`, `make views-check`), integration notes
  (`doc/integration.rst`), stage rules on content stamps (`flow/stamps.mk`), flat checks
  on sign-off's parasitics, and the read-out rate table of all 188 sizes with its review
  (`runs/readout_sizes.rst`, `doc/design_review.rst`).

## Fifth pass

- Top route stage: the lane row is closed to the global router above the lane pins, so
  no strip net runs round the lanes, and a repair after global routing of our own
  (`flow/harq_top/route_repair.tcl`) repairs slew, capacitance, setup, hold and antennas
  with the unchanged cells locked and the clock nets as built, in 19 to 26 minutes. On
  the second pass's tree (`rr1`) sign-off's setup went from -0.785 to -0.059 ns, slew
  pins from 4,051 to 622, capacitance pins from 54 to none and antenna nets from 440 to
  none (`runs/top_route.rst`, fifth pass).
- Read-out staging shared by the lanes of each issue port (review row V2, commit
  56b8ae6): 101 of 188 sizes over the rate bound against 155, 12 from `K` = 1,024 up
  against 64, `K` = 5,184 in 680 cycles, 2,555 cells more.
- Scan chains balanced: each lane chain continues through 380 of the top's `clk` flops,
  so the seven `clk` chains hold 2,692 to 2,694 flops (3,034 before), and the placement
  check fails on chains more than 1% apart.
- Top built again from synthesis with all of the above (third top pass): setup, hold,
  capacitance and antennas pass at sign-off, detailed routing ends with no violation and
  no antenna net, the scan shift passes through all eight chains.
- Lane port buffers at their pins (`flow/harq_lane/port_buffers.tcl`): the lane's timing
  view gave its output pins the port wires inside the lane as capacitance (up to 0.40
  pF), which broke the top's slew limit at every lane output. Lane run 11, with the
  buffers at the pins, is the lane of record: setup -0.722 ns (was -1.337 ns), 113 slew
  pins (was 222), DRC and LVS clean.

## Sixth pass (trials, nothing new on record)

- ECO stages route again every net whose pins changed, not only the nets of new and
  moved cells: a pin swap of the repair had left five read-out nets open, which
  `flow/common/net_opens.py` caught (`flow/common/eco_hold.tcl`).
- Far clock sinks: the tree stage's leaf split no longer takes the builder's dummy loads
  for buffers, and the lane ECO takes the sinks whose extracted clock edge is slow off
  their leaf in groups by proximity (`flow/common/clock_span.tcl`).
- The top's port-skew ECO splits ties whose loads lie far apart.
- The lane views' netlist keeps the antenna diodes (`flow/common/netlist_all_cells.tcl`).
- `make -n` no longer rewrites a changed stamp (it had dated stamps after their results,
  so that the next `make` built them again).
- Lane run 12 and the fourth top pass (on run 11's views) were routed and judged; both
  missed setup further than the records they would have replaced (see Open items).

## Seventh pass (trials, nothing new on record)

- Lane re-route after a repair on sign-off's extraction (`make lane-reroute`, run 13,
  flow of commits dcc5612 and adf0b2c): on run 11 the repair reads setup +0.069 ns and hold +0.059 ns on the old wires, and the
  whole lane is then routed again by the route stage instead of only the changed nets.
  Its detailed route came to one marker in 18 passes (runs 8 and 12 needed 17 and 20 to
  none), but that short stayed; the antenna round after it had not ended when the run
  was stopped, so run 13 has no sign-off figures (`runs/lane_route.rst`).
- The lane's detailed route stops after 20 passes, and `make lane-route-fix` routes the
  nets of any marker left again on the routed database (`flow/harq_lane/route_fix.tcl`).
- Fifth top pass on run 11's views with ties shared by pin (flow of commit 45829dd;
  sign-off `--only slack,electrical,clocks,antenna,routing`, no record): the tie that fed all four
  lanes' tag pins is gone, slew pins 220 (third pass 473, fourth 238), setup -0.076 ns
  on 4 endpoints, two antenna nets; not on record (`runs/top_route.rst`).
- The scan chain by clock leaf saved 309 hold delay cells for 79,000 um more scan wire
  and was not adopted (trial on run 11's placement, tree stage of commit 45829dd;
  `runs/lane_route.rst`).
- `make signoff` records both levels, writes and reads back the views, and gives each
  step's wall-clock time.

## Eighth pass: the top on record with the lane of record's views

- The top's timing and antenna ECO now runs on the port-skew ECO's database
  (`make top-eco`, variant `portskew_eco`, flow of commit 4ee7b20; `make top-record` builds
  base, port skew and this ECO). It repairs on sign-off's extraction with the new nets
  estimated from placement (they had no wire at all before), closes the lane row for its
  global route as the route stage does, puts diodes at the gates that the antenna check
  reports on its source and on its own new routes, and routes again what the router
  leaves in pieces. Recorded (`signoff run signoff/harq_top.toml --record`): SIGNOFF
  OPEN with 28 checks passing, setup +0.120 ns, hold +0.066 ns, port skew 0.414 ns,
  antennas, DRC and LVS clean, 8 slew pins left (third pass: 473), levels open
  (`runs/top_route.rst`).
- The flat checks ran on the records (lane run 11 and the sixth pass with sign-off's
  parasitics of each, commit 4ee7b20): flat setup -0.684 ns inside the lanes, no lane net
  unannotated (48 before), slow insertion 5.482 ns and skew 0.769 ns, 106 trunk faults.
- The ECO's rerun after `DRT-0206` and its route fix of open nets were run by hand with
  the commands that `make top-eco` now gives; the rule has not run them end to end.
- The hand-off views were written again from the two records and read back (`make views
  views-check HARQ_LANE_VARIANT=run11_keep`: 65,979 instances linked, no net unannotated,
  slow setup +0.015 ns and fast hold +0.066 ns), and `doc/integration.rst` now gives their
  figures.
- The flow's wire estimates were fitted to sign-off's extraction (`make rc-fit`,
  `scripts/rc_fit.py`): they explain the lane's gap between global route and sign-off,
  and show that the lane's setup must be fixed at placement (`runs/lane_route.rst`).

## Ninth pass: the top's slew closed, the lane's ECO routes only round its changes

- Two more timing ECOs on the top's record (`make top-slew-eco`, `make top-slew-eco2`,
  flow of commit f3b81b6) put repeaters on the far loads that sign-off's extraction reads
  over the slew limit (`scan_out[0]` got four over its 4,079 um), keep buffers in the setup
  repair and run up to three diode rounds. Recorded (`signoff run signoff/harq_top.toml
  --record`, configuration of commit c1f8cbc, -j 8, 19 minutes): SIGNOFF OPEN with 29
  checks passing, setup +0.105 ns, hold +0.065 ns, no slew, capacitance or fanout miss,
  port skew 0.414 ns, antennas, DRC and LVS clean, IR drop 0.22%; only levels open. The
  row `harq_top:electrical` is gone (`runs/top_route.rst`).
- The lane's ECO now holds every net away from its changed cells for the detailed route
  (the router otherwise routed the whole lane again), estimates its new nets from
  placement, adds diodes as a stage of its own and routes the last markers with every
  other net held. On run 11 (`eco11`) it left 2 markers after the route fix and is not
  on record; its clock-leaf split cleared the clock sink slew (`runs/lane_route.rst`).
- The top ECO's route fix ran end to end from its make rule for the first time, and the
  lane ECO's extraction folder now follows its source database by content.

## Tenth pass: the lane's setup tried in the RTL, the top's own checks on its record

- Two RTL forms that change no cycle at any port took the decode of `c_entry` and the
  window's pop off the lane's failing paths (a one-hot compute select, the queue's gates
  enabled by the accepted update, and in the second form the window's own head load and
  the banks' input gates from registers). Both passed the lane bench with unchanged
  cycles, and a formal check written for the trial proved their invariants and, on the
  second form, found no difference within 12 cycles of reset. Routed from synthesis, they read -0.839 ns and
  -1.669 ns of setup at sign-off against run 11's -0.722 ns: the same change moved setup
  by up to 0.9 ns between placements, so neither was adopted and the RTL stays as it
  was. The wire figures fitted to sign-off's extraction, now close predictors (-1.611 ns
  at global route against -1.669 ns), made the lane's global route fail on congestion
  when placement used them, and splitting every far clock sink in the tree stage took
  form A's clock sink slew from 544 to 167 ps but its setup to -1.463 ns
  (`runs/lane_route.rst`, runs 14 to 16).
- The tree stage puts a delay gate in front of each bank's `A_MEN`, which cleared the
  hold misses from `rst_n` on the routed form A (`flow/harq_lane/cts.tcl`).
- `make lane-eco LANE_ECO_SCOPE=hold` on run 11 cleared hold and the clock leaf on the
  old wires, and sign-off found the clock row closed and hold met, but its route left 10
  shorts against held wiring that the route fix took for phantom markers, and its two new
  clock buffers had no supply (`eco12`, not on record). With both faults fixed in the
  scripts, the route fix could not clear those shorts (`eco13`, stopped as it must).
- The flat timing, flat clock, trunk and partition checks and the hand-off views ran on
  the seventh top pass with lane run 11: flat setup -0.684 ns inside the lanes, fast hold
  -0.003 ns at `llr_count[0]`, slow insertion 5.483 ns and skew 0.774 ns, 106 trunk
  faults, partition passes, views read back at both corners (`runs/top_route.rst`).

## Eleventh pass: the combine step in the window, the lane at SIGNOFF OPEN

- Run 11's setup misses all crossed the band within one cycle: from the compute stage
  through the entry select to the add in the bank and back into the entry, and from the
  hit flags through a 96-bit mask select to the take decision. The add moved into the
  window, which reads each bank's read-data register and writes the bank's write
  registers; the compute stage copies its operands from the entry into registers of its
  own as the pass enters it; and the lookup's conditions are formed per entry, then
  selected by the hit flags (commit 8c1383b, specification section RTL freeze, lane page
  section Compute operands and the combine step). No cycle at any port changed: lane
  bench 15 of 15, workload 10,813 and 10,816 cycles, combine latency 10 cycles, lane
  mutants 30 of 30 and 20 of 20. The lane shrank from 15,274 to 13,086 cells.
- A new lane-bench run, `+test=known_add`, checks against the SRAM accesses that a pass
  reads only when an add meets a soft value that is neither known nor pending; it kills
  the mutant that survived the first draw on the new RTL (`tb/README_lane.rst`).
- Run 18 (that RTL, routed from synthesis) is the lane of record: SIGNOFF OPEN with
  setup -0.549 ns at 18 endpoints and 63 slew pins, hold and the clock checks met
  (`runs/lane_route.rst`, run 18). Its remaining setup paths are a 64-load bank select
  that the placement's repair hung on five buf_1 stages, and the head register's paths
  through the lookup into the queue's entry gates. A sizing ECO on sign-off's extraction
  reaches +0.226 ns before routing, but its route between held wiring left 10 markers
  (`eco18`), and routing the sized lane again whole moved the misses onto other paths
  (`reroute18`, -0.935 ns with the fitted figures at global route).
- The queue's and the banks' gate enables taken off the take decision (run 19) read
  -0.805 ns at global route with the fitted figures, worse than run 18, and are not
  adopted. On that run the router's dropping of the tree builder's spacing rules in the
  window (`GRT-0273`) led to `GRT-0183` in the route repair.
- With run 18's views the top first missed setup by 0.025 ns at one endpoint and had 17
  slew pins on the lanes' read-out outputs. A fourth timing ECO (`make top-slew-eco3`, 6
  repeaters, 9 cells, 20 nets routed again) cleared both, and `slew_eco3` is the top's
  record: SIGNOFF OPEN, levels only. Flat timing, flat clock, the trunk report, the
  partition check, the hand-off views and the scan shift ran on the two new records
  (`runs/top_route.rst`, eleventh pass): flat setup -0.510 ns inside the lanes, flat slow
  insertion 5.483 ns and skew 0.763 ns, 90 trunk faults all at the top, views read back
  at both corners, 8 of 8 chains shift.
- The lane's start utilization is 49.4% of the frozen outline (52% +/- 2 asked). The
  floorplan check now lets such a miss stand as a pending row, printed as OPEN, and
  fails once the row is left with the utilization back in band.

## Open items

- Lane setup: -0.549 ns at 18 endpoints and 63 slew pins (run 18). The bank select's
  buffer chain is a sizing matter that the flow's repairs do not see with the platform's
  wire figures; with figures fitted to sign-off's extraction (`make rc-fit`; Metal5
  carries 2.4 times the platform's capacitance) run 18's global route reads -0.653 ns
  where the flow read +0.014 ns and sign-off -0.549 ns. The head register's paths into
  the queue's entry gates lose 1.24 ns to the gates' early clock. The fitted figures are
  not in the flow yet: used in the tree stage's repairs alone they gave +0.314 ns after
  the tree, but the route repair then stopped on `GRT-0183`, and with the tree builder's
  rules taken off on `DPL-0036` in the window (a trial of this pass, not in the record).
- The lane's ECO route fix took every marker against held wiring for a phantom one; on
  `eco12` 19 of those were shorts and sign-off found shorts there. It now routes the nets
  under such shorts again (`net_opens.py` names them) and fails on any left: on `eco13`
  18 shorts against held access pieces round bank 1 were left with every other net held,
  so the lane ECO gives no record until held nets stay ordinary fixed wiring. On run 18
  the sizing ECO (`eco18`) ended the same way, with 10 markers left.
- The lane's ECO now holds every net away from its changed cells for the detailed route
  and estimates its new nets from placement, but on run 11 it did not give a lane to
  record: 65 markers between routed nets were left after the route (and 589 phantom
  markers against held wiring), the route fix left 2, and sign-off's subset read setup
  -1.014 ns with shorts in the extraction. Its clock-leaf split did clear the clock sink
  slew (118.5 ps). `make lane-reroute` still repairs with no estimate for new nets.
- The top is on record (eleventh pass, `slew_eco3`) with only levels open, since the
  lane's record is not PASS. Its four timing ECOs were needed because each ECO's new routes
  came out slower than the placement estimate that its repair used (up to 1.06 ns of
  slew where the estimate read no miss); the last two put repeaters on the far loads
  that sign-off's extraction reads over the limit.
- Clock, flat: slow insertion 5.483 ns against 5.1 and skew 0.763 ns against 0.7 (eleventh
  pass with lane run 18); the trunk report has 90 faults, all at the top (the lane's clk
  from its port has none on run 18); flat hold reads -0.007 ns at the fast corner from
  the input `llr_count[0]`, where sign-off's timing of the top reads +0.065 ns.
- The lane's start utilization (49.4% against 52% +/- 2, rows `lane_floorplan:utilization`
  and `partition_check`): the outline must be set again (four rows fewer in the band) or
  `WINDOW_DEPTH` raised to 12, and both levels placed and routed again.
- Read-out rate: 101 of 188 block sizes over the bound, all but 12 of them below `K` =
  1,024, where every column fetches its own word.
- Run 13 (the re-route of run 11 after its repair on sign-off's extraction) was routed to
  the end (3 hours 37 minutes on 8 threads, three antenna rounds, one short left and
  cleared by `make lane-route-fix`), and read setup -0.895 ns, hold -0.089 ns, 13 slew
  pins and one clock sink at 288 ps at sign-off (no record): better slew and clock
  edges than run 11, worse timing, so it was not adopted (`runs/lane_route.rst`).
- No `make signoff` from a fresh clone and no release yet. A full rebuild routes the
  lane once (run 18: about 1 hour 45 minutes on 8 threads, 70 minutes of it detailed
  routing) before the top (about 2.5 hours on 4 threads, then the port-skew ECO and the
  three timing ECOs, about 2 hours), more than one working session.
- Every miss with its figure is in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level bench, the directed top bench and the lane's own bench |
| `model/` | the Python reference model and its tests, and the Murphi models |
| `constraints/` | SDCs by level and mode, and the end-of-life derate |
| `flow/` | ORFS configurations and hook scripts for both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, unit notes, physical design, review, integration |
| `runs/` | run table and records |
| `scripts/` | CI and the project's own checks |
| `tests/cases/` | the bad inputs that each own check must reject |
