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

The routed top level (third pass, flow at commit b039f4a, `portskew` variant, the top's
record; 8,494 x 1,183 um; that database has since been replaced in `build/` by the fourth and
fifth passes, which are not on record): the four lanes (blue) in a row, the input side in the west column
(address generator purple, descrambler and input magenta, router green, APB and crossings
grey), the read-out in the east column (orange) and the strip under the lanes. Drawn by
`scripts/layout_picture.py` from the routed DEF (cells only, wires not drawn). The
lane's own picture (run 11, flow at commit 372e688) is `doc/harq_lane_routed.png`.

**Status: not signed off.** Both levels are routed to GDS and have full sign-off runs on
record. The lane's record (run 11, the window of commit c23c230 with its port buffers at
the pins) says SIGNOFF FAIL on the clocks check alone: three sinks of one leaf net see
338.75 ps of clock slew at the typical corner against 150 ps. It also misses setup by
-0.722 ns (80 endpoints) and hold by -0.057 ns (rst_n into the banks), and has 113 slew
pins, all listed in `signoff/pending`. The top's record (third top pass, built again from
synthesis with the read-out's shared staging and balanced scan chains, port-skew ECO)
says SIGNOFF OPEN: 28 checks pass, and only the electrical check (slew) and the levels
check (the lane is not PASS) are open, both under pending rows. Setup and hold pass at
the top, and so do capacitance, antennas, port-register skew, DRC and LVS. The top of
record still reads the views of lane run 5. Its worst slew pins (3.0 ns) are not the lane
views' doing, as first read, but one tie-low that feeds a constant tag pair of all four
lanes over 6,200 um; the port-skew ECO now splits such ties. A later lane (run 12) and
tops built on run 11's views (fourth and fifth top passes) were routed and judged, but
none is on record: each misses setup, or fails antennas, where the run that it would
replace passes or misses less (`runs/lane_route.rst`, `runs/top_route.rst`). A re-route
of run 11 after its repair on sign-off's extraction (run 13) was not routed to the end. The RTL is frozen at commit 9d6cddf,
with two changes since that failing reports asked for: the window's merge register
(commit c23c230, the lane's setup miss) and the read-out's staging shared per issue port
(commit 56b8ae6, `readout_rate`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, new transmission (`bench_newtx_cycles`) | at most 14,400 cycles | 10,813 | the recorded sign-off runs of both levels (bench `workload`, RTL of 56b8ae6) |
| throughput, retransmission (`bench_retx_cycles`) | at most 14,400 cycles | 10,816 | the recorded sign-off runs of both levels (bench `workload`, RTL of 56b8ae6) |
| read-out of a K = 5,184 block (`bench_readout_cycles`) | at most 720 cycles | 680 | the recorded sign-off runs of both levels (bench `workload`, RTL of 56b8ae6) |
| read-out of every LTE block size | completes, data as the model | 188 of 188 | `harq_extra_tb +test=readout_sizes`, RTL of commit 56b8ae6 (`runs/readout_sizes.rst`) |
| combine latency without contention | at most 12 cycles | 10 cycles over 30 beats | `make combine-latency`, commit af80dad (RTL of 56b8ae6) |
| no control output unknown after reset (four-state) | none | none at either level | `make reset-xcheck`, commit af80dad (RTL of 56b8ae6) |
| end-of-life derate, transition limits and uncertainty in every SDC | present | all six SDCs (the top's flow SDC added) | `make sdc-check`, commit af80dad |
| bench runs on RTL | all pass | 16 of 16 (12 runs, clock, reset and top checks) at the top, 15 of 15 at the lane | the recorded sign-off runs of both levels (configurations of commits d27e292 and 4c38122) |
| coverage, lines and branches | 90% | top 99.2% and 98.7%; lane 99.4% and 99.3% | the recorded sign-off runs of both levels |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 of 30 / 16 of 20; lane 30 of 30 / 20 of 20 | the recorded sign-off runs of both levels; the top's survivor `dummies` in `rtl/cb_addr_gen.v` is never read after a reset (`doc/design_review.rst`, `tb/README.rst`) |
| lane logic cells (synthesis) | about 15,000 planned, 45,000 sign-off ceiling | 15,274 (2,430 flops, 17 clock gates) | lane synthesis, `WINDOW_DEPTH` 8, commit c23c230 |
| top logic cells (synthesis, without buffers) | 28,000 planned, 42,000 sign-off ceiling | 40,235 (read-out 25,215); sign-off's size count 40,215 | top synthesis of the third pass, RTL of 56b8ae6 (specification, unit table) |
| lane partition utilization at start | 52% | 52.0% | `make lane-floorplan-check`, `make partition-check`, commit 43ce1a7 |
| lane setup WNS at global placement, slow corner, end of life | no worse than -0.5 ns | +0.76 ns | `make lane-place`, commit 2da190e |
| top setup WNS at placement, slow corner, end of life | no worse than -0.5 ns | -0.42 ns | `make top-place`, commit bb5cea4 (`runs/top_place.rst`) |
| channels between lanes | at most 100 um | 62.88 um | `make partition-check`, commit 43ce1a7 |
| strip track use east of `u_lane0` | within the strip | 514 wires on 836 tracks (61.5%) | top placement, commit bb5cea4 |
| lane, routed: setup / hold at sign-off | at least 0 | -0.722 ns (slow, 80 endpoints) / -0.057 ns (fast, 4 endpoints, `rst_n` into the banks) | `signoff run signoff/harq_lane.toml --record`, lane run 11 `base` (flow at commit 372e688), configuration of commit d27e292 (`runs/lane_route.rst`, `runs/signoff.csv`); verdict SIGNOFF FAIL (clocks) |
| lane: slew, capacitance, fanout; clock sink slew (typ) | 0.8 ns data, kit limits; 150 ps | 113 pins (slow), none, none; 338.75 ps at 3 sinks of one leaf | the sign-off run of the row above |
| lane: DRC, LVS, antennas, routing, IR drop | clean, the lane's 1.2% share of the 3% | clean, clean, clean, clean, pass | the sign-off run of the row above |
| top, routed: setup / hold at sign-off | at least 0 | +0.267 ns (slow) / +0.074 ns (fast, at an output); every mode and corner passes | `signoff run signoff/harq_top.toml --record`, third top pass `portskew` (flow at commit b039f4a, RTL of 56b8ae6, lane views of run 5), configuration of commit 4c38122 (`runs/top_route.rst`, `runs/signoff.csv`); verdict SIGNOFF OPEN |
| top port-register skew | at most 0.5 ns | 0.428 ns (0.575 ns on the same route stage before the ECO, `rr1`) | the sign-off run of the row above (11 clock buffers by the port-skew ECO) |
| top slew, capacitance, fanout | 0.8 ns data, kit limits | 473 pins (slow), 95 (typical), 20 (fast); capacitance and fanout pass | the sign-off run of the row above (297 of the slow-corner slew pins on nets to and from the lanes; the worst of them, `rd_req_tag[5]` and `[6]` at 3.0 ns, turned out in the fourth pass to hang on one shared tie-low over 6,200 um, not on the run 5 views' pin capacitance) |
| top antennas | none over the ratio | none | the sign-off run of the row above |
| top DRC, LVS, IR drop, routing check | clean, the top's 1.8% share of the 3% | clean (lanes as signed black boxes), clean, 0.21%, pass | the sign-off run of the row above |
| top levels (the lane's own run is PASS) | PASS | OPEN: the lane views that the top reads are of run 5, whose record predates the window change, and the lane's own record (run 11) is not PASS | the sign-off run of the row above |
| top detailed routing | no violations | 0, and no antenna net after two antenna repair rounds (36 nets, then 2) | `make top-final`, third pass, commit b039f4a |
| insertion delay and skew, flat, slow / fast | 5.1 ns, 0.7 ns | 5.51 ns, 0.95 ns / 2.53 ns, 0.45 ns (second pass) | `make clock-flat` on the second pass's `base` top with the lane views of run 5, flow's SPEF (`runs/top_route.rst`); not rerun on the third pass |
| flat timing, func, slow | setup and hold at least 0 | setup -0.781 ns, hold -0.097 ns (fast -0.092 ns) (second pass) | `make flat-timing`, same databases; not rerun on the third pass |
| trunk report of the routed levels | clean | 87 faults (82 top, 5 lane) (second pass) | `make trunk-report`, same databases; not rerun on the third pass |
| scan shift through every chain | all chains | 8 of 8 chains, 19,946 flops, pass; `clk` chains of 2,692 to 2,694 flops (3,034 before) | `scripts/scan_top.sh` on the third pass's routed netlist (`base`, flow at commit b039f4a) with the netlist of the lane views of run 5 |
| top layout cells beside synthesized logic cells | none | 65,479 cells in the routed DEF against 40,235 | third pass's `portskew`, commit b039f4a |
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
| `make lane-eco` | the lane's timing ECO after routing (`eco` variant), with the clock-rule nets held out of its detailed route; not yet part of `make signoff` (`runs/lane_route.rst`) |
| `make lane-reroute` | the lane repaired on sign-off's extraction of its routed database and then routed again whole (`reroute` variant; `LANE_ECO_SOURCE` and `LANE_BASE_RC` name another routed lane and its extraction) (`runs/lane_route.rst`) |
| `make lane-record` | the lane's variant of record (`flow/variants.mk`), with the stages that it needs |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top level by stage |
| `make reset-xcheck`, `make combine-latency`, `make sdc-check`, `make own-checks-selftest` | the own four-state reset, combine latency and SDC checks, and their bad inputs |
| `make flat-timing`, `make clock-flat`, `make trunk-report`, `make partition-check`, `make flat-checks-selftest` | flat timing, flat insertion delay and skew, the clock trunk report and the partition outline check |
| `make lane-scan` | scan shift simulation through the lane's chain in its final netlist |
| `make top-scan` | scan shift simulation through all eight chains of the routed top and its lanes |
| `make top-port-skew` | the top's port-register skew ECO (`portskew` variant, the top's database of record), with the clock-rule nets held (`runs/top_route.rst`) |
| `make views`, `make views-check` | hand-off views of both levels with a manifest, and their read-back in OpenROAD (`doc/integration.rst`) |
| `make top-eco` | the top's timing and antenna ECO after routing (`eco` variant; not part of `make signoff`, see `runs/top_route.rst`) |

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

## Open items

- Lane setup (-0.722 ns on 80 endpoints, from the window's hit-flag register into the
  entries' clock-gate enables), hold at `rst_n` into the banks (-0.057 ns), 113 slew pins
  and three clock sinks of one leaf net at 338.75 ps (typical corner). Run 11 read +0.222
  ns at global route, so detailed routing costs the window about 0.9 ns in its dense
  spots. The lane ECO on sign-off's parasitics repairs setup and hold on the old wires
  (`make lane-eco`), but its detailed route stood at 1,083 violations after eight passes
  and was stopped (`runs/lane_route.rst`).
- The top of record still reads the views of lane run 5. Built on run 11's views (fourth
  pass, flow of commit 3bfbb2f, not on record), it read 238 slew pins and setup -0.170 ns (from lane 0's
  `rd_rsp_tag` into the read-out cache). The worst slews are one tie-low that fed
  `rd_req_tag[5]` and `[6]` of all four lanes (the placement step shares ties by the load
  instance's origin). `ties.tcl` now shares ties by pin, no group over 100 um, and the
  port-skew ECO splits any that a routed top still has. The fifth pass (flow of commit
  45829dd, same views, not on record) built both: that tie is gone and slew pins fell
  to 220, but setup read -0.076 ns (4 endpoints, `u_lane3/st_idle` into
  `u_llr_in/done_slot[2]`) and two nets broke the antenna rule, one of them left by five
  rounds of the route stage's antenna repair (`runs/top_route.rst`).
  A repair of slew and timing inside that ECO made the top far worse (setup -2.646 ns):
  its global route does not close the lane row as the route stage does, and it was taken
  out (`runs/top_route.rst`).
- Lane run 12 (flow of commit 3bfbb2f: useful skew at the entry gates, leaf split fixed,
  slew overfixed by 35%) missed setup by -1.437 ns at sign-off, against +0.118 ns at global route: the window's
  hit flags drive nets that sign-off extracts at up to 394 fF. Long nets read about 1.34
  times their estimate at global route; a uniform scale of the estimate made the repair
  chase every short net and stopped the incremental global route (GRT-0183).
  The useful skew is out of the tree stage again (it broke the lane's 0.7 ns skew bound),
  and the lane ECO on run 12 (commit a75b75f) did not converge in the dense spot (7,620 router markers
  after three passes, stopped).
- Clock: flat insertion delay and skew (5.51 ns and 0.95 ns at the slow corner in the
  second pass) and the trunk report's faults, not rerun on the third pass.
- Read-out rate: 101 of 188 block sizes over the bound, all but 12 of them below `K` =
  1,024, where every column fetches its own word.
- Run 13 (the re-route of run 11 after its repair on sign-off's extraction) is to be
  routed to the end: its global route is kept in `build/`, its detailed route stops
  after 20 passes, `make lane-route-fix` then takes any marker left, and the antenna
  round puts about 90 diodes into the window's dense spot, which costs a further
  detailed route of its own.
- No `make signoff` from a fresh clone and no release yet. With the re-route in the
  lane's chain, a full rebuild routes the lane twice (about 2 to 2.5 hours of detailed
  routing each on 8 threads) before the top (about 2.5 hours on 4 threads).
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
