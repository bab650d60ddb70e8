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

The routed top level (the second pass's database, flow at commit 8bc4476, `base`
variant, which the top's database of record, `portskew`, repeats with three more clock
buffers; 8,494 x 1,183 um): the four lanes (blue) in a row, the input side in the west column
(address generator purple, descrambler and input magenta, router green, APB and crossings
grey), the read-out in the east column (orange) and the strip under the lanes. Drawn by
`scripts/layout_picture.py` from the routed DEF (cells only, wires not drawn). The
lane's own picture (run 5, flow at commit 731058e) is `doc/harq_lane_routed.png`.

**Status: not signed off.** Both levels are routed to GDS and have full sign-off runs on
record. The lane's says SIGNOFF OPEN. The top's latest (the port-skew ECO) says SIGNOFF
FAIL, only because its clocks check now passes and the pending row `harq_top:clocks`
that expected a miss there was still in place; that row has since been removed. Every
other failing item is listed in `signoff/pending` and below. DRC and LVS pass at both
levels, and the top's port-register skew now passes; timing (setup), slew, the top's
antennas and the levels check (the lane is not PASS) are open. The RTL is frozen at commit
9d6cddf (see the specification's section on RTL freeze), with one change since that the
lane's setup miss asked for: the window's merge register (commit c23c230), which takes
the hit-flag loop out of the entries' clock-gate enables. Both sign-off records are of
the RTL before that change. The new window has been taken to global route with repair
(lane run 8: setup -0.014 ns, one slew pin), and its detailed routing reached 0
violations after 2.4 hours, but the antenna repair after it stopped on a dont-touch mark
that the repair script had left on a clock net, so no layout of it is on record
(`runs/lane_route.rst`; the script is fixed).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, new transmission (`bench_newtx_cycles`) | at most 14,400 cycles | 10,813 | bench `workload`, commits 355b10c and c23c230 |
| throughput, retransmission (`bench_retx_cycles`) | at most 14,400 cycles | 10,816 | bench `workload`, commits 355b10c and c23c230 |
| read-out of a K = 5,184 block (`bench_readout_cycles`) | at most 720 cycles | 688 | bench `workload`, commit 355b10c |
| read-out of every LTE block size | completes, data as the model | 188 of 188 | `harq_extra_tb +test=readout_sizes`, commit 355b10c |
| combine latency without contention | at most 12 cycles | 10 cycles over 30 beats | `make combine-latency`, commits 9d6cddf and c23c230 |
| no control output unknown after reset (four-state) | none | none at either level | `make reset-xcheck`, commit 9d6cddf |
| end-of-life derate, transition limits and uncertainty in every SDC | present | all six SDCs (the top's flow SDC added) | `make sdc-check` in the CI dry run of commit 3b1f500 |
| bench runs on RTL | all pass | 16 of 16 at the top (12 runs and the extra bench), 15 of 15 at the lane | the recorded sign-off runs of both levels (configurations of commits 8027b46 and 604c740) |
| coverage, lines and branches | 90% | top 99.2% and 98.7%; lane 99.4% and 99.3% | the recorded sign-off runs of both levels (configurations of commits 8027b46 and 604c740) |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 of 30 / 15 of 20; lane 30 of 30 / 20 of 20 | the recorded sign-off runs of both levels (configurations of commits 8027b46 and 604c740) |
| coverage and mutants on the new window and tests | as above | lane 99.4% / 99.3%, 30 of 30 / 20 of 20 (c23c230 with the merge-register cases); top 99.2% / 98.7%, 29 of 30 / 16 of 20 (ab96549) | `signoff run ... --only coverage,mutants`, not recorded; the top's survivor (`dummies` in `rtl/cb_addr_gen.v`, never read after a reset) and the top's unreachable `lane_ctrl` clear lines are explained in `doc/design_review.rst` and `tb/README.rst` |
| lane logic cells (synthesis) | about 15,000 planned, 45,000 sign-off ceiling | 15,274 (2,430 flops, 17 clock gates) | lane synthesis, `WINDOW_DEPTH` 8, commit c23c230 |
| top logic cells (synthesis, without buffers) | 28,000 planned, 42,000 sign-off ceiling | 37,671 (read-out 22,651) | top synthesis of the RTL of commit 9d6cddf (specification, unit table) |
| lane partition utilization at start | 52% | 52.0% | `make lane-floorplan-check`, `make partition-check`, commit 43ce1a7 |
| lane setup WNS at global placement, slow corner, end of life | no worse than -0.5 ns | +0.76 ns | `make lane-place`, commit 2da190e |
| top setup WNS at placement, slow corner, end of life | no worse than -0.5 ns | -0.42 ns | `make top-place`, commit bb5cea4 (`runs/top_place.rst`) |
| channels between lanes | at most 100 um | 62.88 um | `make partition-check`, commit 43ce1a7 |
| strip track use east of `u_lane0` | within the strip | 514 wires on 836 tracks (61.5%) | top placement, commit bb5cea4 |
| lane, routed: setup / hold at sign-off | at least 0 | -1.337 ns (slow, 36 endpoints) / +0.031 ns (fast) | `signoff run signoff/harq_lane.toml --record`, run 5 `base` (flow at commit 731058e), configuration of commit 8027b46 (`runs/lane_route.rst`, `runs/signoff.csv`); the lane that the top reads |
| lane: slew, capacitance, fanout; clock sink slew (typ) | 0.8 ns data, kit limits; 150 ps | 222 pins (slow), 10, none; 132.9 ps | the sign-off run of the row above |
| lane: DRC, LVS, antennas, routing, IR drop | clean, the lane's 1.2% share of the 3% | clean, clean, clean, clean, 0.11% | the sign-off run of the row above |
| top, routed: setup / hold at sign-off | at least 0 | -0.785 ns (slow, 145 endpoints) / passes (least +0.001 ns) | `signoff run signoff/harq_top.toml -D variant=portskew_ndr --record` (the port-skew ECO, since renamed `portskew`, on the second pass's `base` of flow commit 8bc4476; ECO of commit 20fd734; lane views of the row above), configuration of commit 28c062b (`runs/top_route.rst`, `runs/signoff.csv`); the earlier `base` record (configuration 604c740) read the same setup on 146 endpoints |
| top port-register skew | at most 0.5 ns | 0.391 ns (0.522 ns in the `base` record) | the sign-off run of the row above |
| top slew, capacitance, fanout | 0.8 ns data, kit limits | 4,051 pins, 54, none | the sign-off run of the row above (no repair after routing) |
| top antennas | none over the ratio | 440 nets (no antenna repair) | the sign-off run of the row above |
| top DRC, LVS, IR drop, routing check | clean, the top's 1.8% share of the 3% | clean (lanes as signed black boxes), clean, pass, clean | the sign-off run of the row above |
| top levels (the lane's own run is PASS) | PASS | the lane's run says OPEN, and the lane's RTL has changed since it (c23c230) | the sign-off run of the row above |
| top detailed routing | no violations | 0 | `make top-final`, second pass, commit 8bc4476 |
| insertion delay and skew, flat, slow / fast | 5.1 ns, 0.7 ns | 5.51 ns, 0.95 ns / 2.53 ns, 0.45 ns | `make clock-flat` on the `base` top (before the port-skew ECO) with the lane views of run 5 `base`, flow's SPEF (`runs/top_route.rst`, third pass); not rerun on `portskew` |
| flat timing, func, slow | setup and hold at least 0 | setup -0.781 ns, hold -0.097 ns (fast -0.092 ns); R12 boundary hold +0.522 / +0.169 ns; SRAM hold +0.150 / +0.066 ns | `make flat-timing`, same databases (flow's SPEF) |
| trunk report of the routed levels | clean | 87 faults (82 top, 5 lane) | `make trunk-report`, same databases |
| scan shift through every chain | all chains | 8 of 8 chains, 19,446 flops, pass | `make top-scan` on the routed top (`base`, flow at commit 8bc4476) with the netlist of the lane views of run 5 `base` |
| top layout cells (no fill) beside synthesized logic cells | none | 57,508 (and 299 diodes) against 37,671 | second pass's routed top, commit 8bc4476; synthesis of commit 9d6cddf |
| read-out rate at every LTE block size (`readout_rate`, `readout_rate_all`) | after the first beat, at most 720/649 cycles a beat | 155 of 188 sizes over (worst K = 40 at 5.83, K = 2,016 at 1.87, K = 6,144 at 1.60 cycles a beat), fails | `harq_extra_tb`, bench of commit 738c60c on the RTL of 1bfcc99 (`runs/readout_sizes.rst`) |
| lane, new window: setup / hold / slew pins at global route after repair | at least 0 / at least 0 / 0 | -0.014 ns / +0.041 ns (fast) / 1 | lane run 8 (commit 8958789 with the ties by pin), `runs/lane_route.rst`; detailed routing converged, run lost in the antenna repair |

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 with
NumPy, KLayout, and rumur for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants at both levels, the lane through global placement with its floorplan check, the top's synthesis, the own reset, latency and SDC checks, and early sign-off of both levels (about 15 minutes) |
| `make signoff` | every level from a clean checkout to GDS, sign-off at both levels and the own checks (`scripts/signoff_all.sh`; hours, outside CI) |
| `make model` | the Murphi models of the lane's protocol and pipeline (outside CI) |
| `make model-test` | the reference model's unit tests |
| `make bench`, `make mutants` | `signoff --only lock,design,bench` and the mutant check at both levels |
| `make lane-final`, `make lane-views` | the lane to GDS and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF) from the signed-off variant (`flow/variants.mk`, `base`) |
| `make lane-eco` | the lane's timing ECO after routing (`eco` variant), with the clock-rule nets held out of its detailed route; not yet part of `make signoff` (`runs/lane_route.rst`) |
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

## Open items

- Lane layout of the new window: run 8's detailed routing converged only after 2.4 hours
  (two 94%-dense spots of the window in the band) and the run was then lost to a
  dont-touch mark in the antenna repair, so the lane and top sign-off records are still
  of the RTL before c23c230, whose lane misses setup by -1.337 ns (36 endpoints) and has
  222 slew pins. The dense spots need spreading at placement before the next run.
- Top repair after routing: the route stage repairs neither timing nor slew nor
  antennas (setup -0.785 ns, 4,051 slew pins, 440 antenna nets in the record). The stock
  repair stops on buffers that it puts on strip routes detouring round the lanes, where
  no row can take them. Strip repeaters placed by plan (pitch derived in
  `doc/top_physical.rst`) did not route at `u_lane0`'s south-west corner, so they are not
  in the flow (`runs/top_route.rst`).
- Clock: flat insertion 5.51 ns and skew 0.95 ns at the slow corner, and the trunk report's 87 faults (Metal2 and
  Metal3 runs where trunk nets drop to their buffers, and the lanes' clock pin entry).
- Read-out rate: 155 of 188 block sizes read out slower than 720 cycles per 649 beats.
  Of the two variants estimated, shared staging per read-out port (about 1,000 cells) is
  the one to build next; small blocks and `R` a multiple of 32 stay over the bound with
  either (`doc/design_review.rst`, rows S4 and V1 to V7).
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
