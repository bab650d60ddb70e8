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

The routed top level (fifteenth pass, the top's record: `eco15c`, the third timing ECO
on the route stage's top with the lane delay stages, RTL of 52c0343 and flow of commit
f46a97f, before the present input side; 8,494 x 1,183 um): the four lanes (blue) in a row, the input side in the west column (address
generator purple, descrambler and input magenta, router green, APB and crossings grey),
the read-out in the east column (orange) and the strip under the lanes. Drawn by
`scripts/layout_picture.py` from `eco15c`'s routed DEF (`python3 scripts/layout_picture.py
6_final.def doc/harq_top_routed.png 900` with the kit's tech and cell LEFs and the lane's
LEF; cells only, wires not drawn; 66,884 cells). The lane's own picture (`eco20`, RTL and
flow of commit c6152de, rebuilt unchanged) is `doc/harq_lane_routed.png`.

**Status: the lane is signed off (SIGNOFF PASS); the top's layout of record is of the
RTL before the input side's latest change, so the top is not signed off on the present
RTL.** The lane's record `eco20` passes with setup +0.295 ns and hold +0.073 ns, recorded
again on the present RTL. The input side now sends the word that holds both the end of
a new transmission's first pass and the start of its second as one update, with an
overwrite mask split at `k0` (`doc/input_side.rst`), so `make combine-latency` holds
every LLR to 12 cycles, the beats that start a second pass included. The top's record
`eco15c` (SIGNOFF PASS with 30 checks, setup +0.228 ns and hold +0.050 ns, flat timing
passing in both modes at both corners) is the layout of the RTL of commit 52c0343, and
the figures in the table below that name it are of that layout. The top's layout on the
present RTL, which also draws the clock drops into the lane pins on the trunk rule
(seventeenth pass), is routed with no violation but has not been through its ECO rounds
and sign-off (`runs/second_pass.rst`). Rows still open in
`signoff/pending`, all outside what the sign-off command measures: the top's hand-off
views against flat timing (`views_compare`), the clock trunk report (55 faults on
`eco15c`), the lane's start utilization at its frozen outline (49.6% against 52% +/- 2)
and the partition check that repeats it, and the read-out rate of small blocks
(`readout_rate`), each with its attempts recorded.

## Release 1.0

Release 1.0 is commit 14c6e74, tagged `v1.0`, rebuilt from a fresh clone with `make
signoff` (`runs/rebuild.rst`). Its lane release run failed the mutant bar of the design's
own bench (24 of 30, at least 85%), so it was not signed off as a release, and later
faults were found on it (`runs/input_repair.rst`, `runs/wrap_latency.rst`). The top's
record `eco15c` is rebuilt by `make top-record` at commit d5a5930, whose RTL and flow made
it; at later commits the same targets build the seventeenth pass's flow on the present RTL.
The scripts of the earlier top ECO chains stay in the
tree, outside the build and CI, and the layout of record no longer needs them: `make
top-port-skew` and `make top-slew-eco` to `top-slew-eco5` ran in the twelfth pass, on the
RTL of commit c6152de (`runs/top_route.rst`), and `make top-eco13` to `top-eco13c` in the
fourteenth, on the flow of commit c9b05e5, and rebuild that layout at commit 68da7e6
(`runs/input_repair.rst`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, new transmission (`bench_newtx_cycles`) | at most 14,400 cycles | 10,813 | the lane's recorded sign-off run on the present RTL (bench `workload`, RTL of 833435a); 10,815 in both records on the RTL of 52c0343 |
| throughput, retransmission (`bench_retx_cycles`) | at most 14,400 cycles | 10,816 | the lane's recorded sign-off run on the present RTL (bench `workload`, RTL of 833435a); 10,818 in both records on the RTL of 52c0343 |
| read-out of a K = 5,184 block (`bench_readout_cycles`) | at most 720 cycles | 680 | the lane's recorded sign-off run on the present RTL (bench `workload`, RTL of 833435a); 683 in both records on the RTL of 52c0343 |
| read-out of every LTE block size | completes, data as the model | 188 of 188 | `harq_extra_tb +test=readout_sizes` in the recorded sign-off runs of both levels (RTL of 52c0343; first run on the RTL of 56b8ae6, `runs/readout_sizes.rst`) |
| combine latency without contention, every LLR of every beat | at most 12 cycles | 11 cycles over 54,112 LLRs in 660 packets, 464 of their beats meeting the wrap at `NCB`; 11 cycles over the 40 packets of the largest valid `F` in the smallest buffers, and the 32 descriptors with more filler bits refused at `LAUNCH`; 12 cycles over the 210 packets whose timed beat starts the second pass of a new transmission (at most 12 at full rate, 9 alone), and 12 over the whole table of 816 such packets (outside CI) | `make combine-latency` on the RTL of 833435a, and in the CI dry runs at f9da9bf and f48858a (`doc/own_checks.rst`); on the RTL of 52c0343 the second-pass set read 14 cycles with 75 of 210 packets over (`runs/second_pass.rst`) |
| no control output unknown after reset (four-state) | none | none at either level | `make reset-xcheck` on the RTL of 52c0343, run during the fifteenth pass's ECOs (`runs/wrap_latency.rst`) |
| end-of-life derate, transition limits and uncertainty in every SDC | present | all six SDCs (the top's flow SDC added) | `make sdc-check` on the SDCs and the synthesized netlists of the fifteenth pass (RTL of 52c0343), run during its ECOs (`runs/wrap_latency.rst`) |
| bench runs on RTL | all pass | 16 of 16 (12 runs, clock, reset and top checks) at the top, 15 of 15 at the lane | on the present RTL (833435a): the lane's recorded sign-off run and `signoff run signoff/harq_top.toml --only lock,design,bench,coverage,mutants` at the top; the same on the RTL of 52c0343 in both records |
| coverage, lines and branches | 90% | top 98.9% and 98.3%; lane 99.5% and 99.4% | the same runs on the present RTL (top 98.9% and 98.2% in the record `eco15c`) |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 of 30 / 18 of 20; lane 30 of 30 / 20 of 20 | the same runs on the present RTL, and both records; the top's survivor among all is place 28 of the stage-1 slot mask for one LLR of index 3 to 6, which no valid buffer reaches by our reasoning (open items); the control survivors are `order_read` in `rtl/readout_cache.v`, never read before use after a reset (proof in `tests/formal/`, run by hand outside CI), and `clear_accepted` in `rtl/lane_ctrl.v`, which the lane bench catches |
| lane logic cells (synthesis) | about 15,000 planned, 45,000 sign-off ceiling | 13,200 (2,542 flops, 18 clock gates); 13,086 before the bank select copies and the queue's gate enables, 15,274 before the combine step moved into the window | lane synthesis of run 20, `WINDOW_DEPTH` 8, commit c6152de (specification, unit table) |
| top logic cells (synthesis, without buffers) | 28,000 planned, 42,000 sign-off ceiling | sign-off's size count 41,887 (41,573 before the split word of the second pass, 40,215 before the input side's sub-beat queue) | `signoff run signoff/harq_top.toml --only size` on the synthesis of the RTL of 833435a (specification, unit table) |
| lane partition utilization at start | 52% | 49.6% (open, row `lane_floorplan:utilization`); 49.4% at commit 8c1383b, 52.0% at 43ce1a7, 53.1% at c23c230 | `make lane-floorplan-check` on the RTL of commit c6152de (run 20; outline frozen; `doc/physical.rst`, Floorplan) |
| lane setup WNS at global placement, slow corner, end of life | no worse than -0.5 ns | +0.76 ns | `make lane-place`, commit 2da190e |
| top setup WNS at placement, slow corner, end of life | no worse than -0.5 ns | -1.599 ns with the flow SDC, missed; after the tree -0.958 ns (TNS -267.8 ns), and +0.033 ns after the repair at global route | `make top-place` and `make top-final`, fifteenth pass, RTL of 52c0343 and trunk of 354f777 (`runs/wrap_latency.rst`); the fourteenth pass read -1.540 ns, the thirteenth -0.42 ns at its fourth placement (`runs/top_place.rst`); on the present RTL, the sixteenth pass read -4.17 ns at placement and did not converge at global route, the seventeenth (flow of commit 57e5e6f) -3.019 ns at placement, -1.474 ns after the tree and +0.027 ns after the repair at global route (`runs/second_pass.rst`) |
| channels between lanes | at most 100 um | 62.88 um | `make partition-check` on `eco15c`, flow of commit f46a97f (first measured at 43ce1a7) |
| strip track use east of `u_lane0` | within the strip | 557 wires on 836 tracks west of `u_lane0` (66.6%), at most 62.1% further east | top placement of the fifteenth pass (`runs/wrap_latency.rst`) |
| lane, routed: setup / hold at sign-off | at least 0 | +0.295 ns (slow) / +0.073 ns (fast) | `signoff run signoff/harq_lane.toml --record`, lane `eco20` (run 20 and its clock leaf split ECO; RTL and flow of commit c6152de), recorded at commit c6152de, again at 252ca33 and at 8b84ead with the top, from the full rebuild at 25c432e (`runs/rebuild.rst`), at 48203cc and 0eaed1a with the repaired input side's benches, at c15171a with the rule on `F` and at 963aeb1 on the RTL of 833435a (`runs/lane_route.rst`, run 20; `runs/signoff.csv`); verdict **SIGNOFF PASS**. Run 18 read -0.549 ns (18 endpoints) / +0.067 ns, run 11 -0.722 ns / -0.057 ns |
| lane: slew, capacitance, fanout; clock sink slew (typ) | 0.8 ns data, kit limits; 150 ps | none, none, none; passes | the sign-off run of the row above (run 18: 63 slew pins; run 20 before its ECO: one sink at 232 ps) |
| lane: DRC, LVS, antennas, routing, IR drop | clean, the lane's 1.2% share of the 3% | clean, clean, clean, clean, pass | the sign-off run of the row above |
| top, routed: setup / hold at sign-off | at least 0 | +0.228 ns (slow) / +0.050 ns (fast); every mode and corner passes | `signoff run signoff/harq_top.toml --record`, fifteenth top pass `eco15c` (the third timing ECO on the route stage's top with the lane delay stages, flow of commit f46a97f; lane views of `eco20`), recorded at commit f46a97f (`runs/wrap_latency.rst`, `runs/signoff.csv`); verdict **SIGNOFF PASS**. Its first ECO `eco15` read -0.001 ns with six slew pins over and `eco15b` four slew pins over, both SIGNOFF FAIL; the fourteenth pass read +0.125 ns / +0.085 ns |
| top port-register skew | at most 0.5 ns (`clk`), 0.6 ns (`pclk`) | 0.222 ns (`clk`, slow), 0.339 ns (`pclk`, slow) | the sign-off run of the row above (0.289 ns for `clk` in the fourteenth pass) |
| top slew, capacitance, fanout | 0.8 ns data, kit limits | none at any corner | the sign-off run of the row above (`eco15`: 6 slow-corner pins, `eco15b`: 4) |
| top antennas | none over the ratio | none | the sign-off run of the row above (diodes by the ECOs) |
| top DRC, LVS, IR drop, routing check | clean, the top's 1.8% share of the 3% | clean (lanes as signed black boxes), clean, 0.23% (2.72 mV), pass | the sign-off run of the row above (power 85.9 mW in `workload`) |
| top levels (the lane's own run is PASS) | PASS | PASS: the top reads the views of lane `eco20`, whose own record is SIGNOFF PASS | the sign-off run of the row above |
| top detailed routing | no violations | 0 open nets; 4 spacing markers against held wiring, clean at sign-off's DRC | the ECO of `eco15c` (`make top-eco15c`), flow of commit f46a97f (`runs/wrap_latency.rst`) |
| insertion delay and skew, flat, slow / fast | 5.1 ns, 0.7 ns | 4.199 ns, 0.664 ns / 2.044 ns, 0.369 ns; pass | `make clock-flat` on `eco15c` and lane `eco20` with sign-off's extraction of both (the lane's record run, and `signoff run signoff/harq_top.toml -D variant=eco15c --only parasitics`, the same extraction as the top's record run), flow of commit f46a97f; the fourteenth pass read 4.108 ns and 0.703 ns (FAIL), the thirteenth 4.107 ns and 0.668 ns |
| flat timing, func and shift, slow and fast | setup and hold at least 0 | func slow setup +0.216 ns, hold +0.152 ns; fast hold +0.050 ns (both modes); shift slow setup +2.667 ns; pass | `make flat-timing`, same databases and commit |
| trunk report of the routed levels | clean | 55 faults, all at the top: Metal2 wires and Via2 and Via3 stacks at the lane drops and the trunk buffers (48 in the fourteenth pass); the lane's clk has none | `make trunk-report`, same databases and commit |
| hand-off views read back | every view loads, links and is annotated | 66,888 instances linked, no net unannotated; slow setup +0.228 ns, fast hold +0.050 ns (reported, not judged), as sign-off's record | `make views` and the read-back of `make views-check` on `eco15c` and lane `eco20`, flow of commit f46a97f |
| Liberty views against flat timing (boundary slack) | within 0.020 ns | lane: 88 slacks within 0.020 ns, pass; top: 14 slacks beyond (reset inputs up to 0.91 ns better in the view, `scan_in` up to 0.11 ns better, some outputs up to 0.055 ns worse), fails (open, row `views_compare`) | `make views-check` on `eco15c` and lane `eco20`, flow of commit f46a97f (`doc/integration.rst`); on the lane views written without the derate, 77 of 88 beyond |
| scan shift through every chain | all chains | 8 of 8 chains, 20,964 flops, pass; seven `clk` chains of 2,838 flops, the `pclk` chain 1,098 | `make top-scan` on `eco15c`'s routed netlist (flow of commit f46a97f) with the netlist of the lane views of `eco20`; the lane's own chain (2,542 flops) passes `make lane-scan` |
| top layout cells beside synthesized logic cells | none | 66,884 cells placed against 41,573 logic cells (sign-off's size count, buffers and ties aside) | the top's record run, `eco15c` |
| read-out rate at every LTE block size (`readout_rate`, `readout_rate_all`) | after the first beat, at most 720/649 cycles a beat | 106 of 188 sizes over at one placement or more, 102 to 106 at one (all 91 below K = 1,024; worst K = 80 at 2.82, K = 2,016 at 1.44 cycles a beat; K = 1,024 at 146 cycles against 143; K = 6,144 passes at 788 against 853), fails | `harq_extra_tb`, every `BASE` mod 16 and four random `BASE`s, seeds 1 to 3, RTL of 14c6e74, whose read-out is unchanged since (`runs/readout_sizes.rst`) |
| lane timing view, pin capacitance | none beyond the cell pins | outputs 0 pF, inputs at most 18 fF (was up to 0.40 pF) | view written from lane run 11's global route (`runs/lane_route.rst`) |

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 with
NumPy, KLayout, rumur for `make model`, and SymbiYosys for the proof in `tests/formal/`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants at both levels, the lane through global placement with its floorplan check, the top's synthesis, the own reset, latency and SDC checks, and early sign-off of both levels (about 15 minutes) |
| `make signoff` | every level from a clean checkout to GDS with the stages of its variant of record, `signoff run --record` at both levels, the hand-off views and their read-back, the scan simulations and the own checks, with each step's verdict and wall-clock time in `build/signoff_all/times.txt` (`scripts/signoff_all.sh`; hours, outside CI) |
| `make model` | the Murphi models of the lane's protocol and pipeline (outside CI) |
| `make model-test` | the reference model's unit tests |
| `make bench`, `make mutants` | `signoff --only lock,design,bench` and the mutant check at both levels |
| `make lane-final`, `make lane-views` | the lane's route stage to GDS (`base`), and the lane's views for the top (GDS, LEF, Liberty per corner from sign-off's extraction of the lane, netlist, SPEF) from the variant of record (`flow/variants.mk`, `eco20`) |
| `make lane-eco` | the lane's timing ECO after routing (`eco` variant): repair on sign-off's extraction (`LANE_ECO_SCOPE=hold` for the clock leaf split and hold alone, `size` for setup by sizing alone), the global router incremental on the routed lane's guides and one detailed route of the whole lane that keeps every untouched wire (the first clock level held), antenna diodes (`eco_antenna.tcl`) and the last markers routed again (`route_fix.tcl`); `make lane-record` runs it as `eco20` with `LANE_ECO_SCOPE=hold` (`runs/lane_route.rst`, run 20) |
| `make lane-reroute` | the lane repaired on sign-off's extraction of its routed database (`LANE_ECO_SCOPE` as for `make lane-eco`) and then routed again whole (`reroute` variant; `LANE_ECO_SOURCE` and `LANE_BASE_RC` name another routed lane and its extraction) (`runs/lane_route.rst`) |
| `make lane-record` | the lane's variant of record (`flow/variants.mk`, `eco20`), with the stages that it needs: the route stage, then `make lane-eco-record` |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top level by stage |
| `make reset-xcheck`, `make combine-latency`, `make sdc-check`, `make own-checks-selftest` | the own four-state reset, combine latency and SDC checks, and their bad inputs (`scripts/second_pass_cases.py` writes the whole table of second-pass beats for `scripts/combine_latency.sh --cases`, outside CI) |
| `make flat-timing`, `make clock-flat`, `make trunk-report`, `make partition-check`, `make flat-checks-selftest` | flat timing, flat insertion delay and skew, the clock trunk report and the partition outline check |
| `make lane-scan` | scan shift simulation through the lane's chain in its final netlist |
| `make top-scan` | scan shift simulation through all eight chains of the routed top and its lanes |
| `make top-port-skew` | the top's port-register skew ECO (`portskew` variant), with the clock-rule nets held (`runs/top_route.rst`) |
| `make views`, `make views-check` | hand-off views of both levels with a manifest, their boundary slacks against flat timing (`scripts/views_compare.tcl`) and their read-back in OpenROAD (`doc/integration.rst`) |
| `make top-eco` | the top's timing and antenna ECO on the port-skew ECO's database (`portskew_eco` variant, the top's database of record; `TOP_ECO_SOURCE_VARIANT=base` runs it on the route stage's top as `eco`), with the open nets and last markers routed again (`runs/top_route.rst`) |
| `make top-slew-eco` | a second timing ECO on `portskew_eco` (`slew_eco` variant): repeaters on the far loads that miss slew on sign-off's extraction, then the same repair, routes and diodes (`runs/top_route.rst`) |
| `make top-record` | the top's variant of record (`flow/variants.mk`, `eco15c`) with the stages that it needs: `top-final`, then `top-eco15`, the timing and antenna ECO on the route stage's top (`make top-eco` with `TOP_ECO_SOURCE_VARIANT=base`, through `flow/harq_top/eco_port_hold.tcl` with 0.15 ns more hold margin on the LLR inputs), and `top-eco15b` and `top-eco15c`, two more rounds for the slew pins that each one's routes left; a short against held clock wiring that the fix step leaves is routed again by `flow/harq_top/route_fix_clock.tcl`. The older chains stay in the tree for the records of earlier passes (Release 1.0 and earlier passes) |
| `make rc-fit` | wire capacitance and resistance by layer fitted to sign-off's extraction of a routed database (`RC_FIT_ODB`, `RC_FIT_SPEF`; default the lane of record and its recorded run); prints the tables that `flow/harq_lane/rc_fitted.tcl` (the lane's figures, read in every stage) and `flow/common/rc_signoff.tcl` take, and changes no file |

## Earlier passes

What each pass of the closure changed and measured, from the second to the thirteenth, is in `runs/passes.md`, with the detail in the run records of `runs/`.

## Open items

- The top on the present RTL. The input side's change for the beat that starts a second
  pass (`runs/second_pass.rst`) was laid out again. The sixteenth pass, with control at
  the south end of the west column, overflowed at `u_lane0`'s south-west corner, where
  the input side's 900 strip nets came down through the APB registers, and did not
  converge (-1.261 ns, 684 slew misses at global route). The seventeenth pass (flow of commit
  57e5e6f, RTL of 833435a; `make top-final` and `signoff run ... -D variant=base`) puts the
  input side at the south end, beside the strip, and control at the north end: placement
  -3.019 ns with the flow SDC, -1.474 ns after the tree, no congested gcell in the
  repair after global routing, which ends at +0.027 ns with 21 slew misses and no
  antenna net, and a detailed route with no violation (variant `base`). A sign-off run
  on `base` before any ECO round (not a record) reads setup -0.831 ns at the slow
  corner (15 endpoints, the worst from `u_lane3/st_idle` into the input side), 348
  slow-corner slew pins and one antenna net on a clock tap; hold passes. Its ECO rounds
  (`make top-eco17` and on) and the sign-off record have not been run, so the top's
  record is still `eco15c` on the RTL of 52c0343, and the rows of the table that name
  `eco15c` are of that layout.
- The trunk report at the top (row `trunk_report`): 55 faults on the record (48 on the
  fourteenth pass, 52 on the thirteenth), where each lane's delay buffer drops to its
  lane's clock pin on Metal2 and Metal3 with a minimum-width Metal4 stub into the pin,
  and the trunk buffers are reached by short Metal2 jogs and via stacks. A second attempt on the thirteenth pass, with each drop moved into the
  channel at its pair point, was routed and taken through both ECOs: 49 faults, all of
  them pin access at the trunk buffers and the lane pins, with one slow-corner slew pin
  over at sign-off and the flat skew at 0.717 ns, so it was not taken (`runs/top_route.rst`).
  The flow now places each delay stage with an output finger on its lane pin's column and
  draws the drop as one Metal4 run on the trunk rule, held through the detailed route
  (`trunk_drops.tcl`, `doc/top_physical.rst`); on `eco15c` with the delay buffers moved
  onto the columns the trunk report read the four drops as one rule-width wire each. On
  the seventeenth pass's routed `base` (flow of commit 57e5e6f, before its ECO rounds) the report reads 34
  faults, none on the drops: all are the short Metal2 jogs and via stacks at the trunk
  buffers.
- The lane's start utilization (49.6% against 52% +/- 2, rows `lane_floorplan:utilization`
  and `partition_check`), with three attempts recorded: the band between the banks routes
  only at its present height.
- Read-out rate: 106 of 188 block sizes over the bound at one buffer placement or more,
  all but 15 of them below `K` = 1,024 (row `readout_rate`). Three attempts are recorded
  in `runs/readout_sizes.rst`: the
  staging shared per issue port (built), fetch-side changes within the size ceiling and
  word-to-lane permutations (both by cycle model, neither clears the sizes over).
- The release run of the lane fails its mutant bar: at a release only the design's own
  bench counts, which for the lane is the top-level bench `harq_tb` with the lane as
  `dut.u_lane0`, and it catches 24 of 30 (80%, at least 85%). The lane bench catches all
  six survivors, but it counts only outside a release. None of the six is visible at the
  top's ports through the present twelve runs, because the other three lanes set the pace
  (`tb/README_lane.rst`).
- The top's hand-off views differ from flat timing at the reset inputs (setup up to
  0.91 ns better in the view), `scan_in` and some outputs (row `views_compare`); the
  lane's views agree within 0.020 ns.
- The top's mutant run keeps one survivor in the address generator: place 28 of the
  stage-1 slot mask dropped for one LLR of index 3 to 6. The extra bench's `small_blocks`
  run killed it with `F` up to 63, which `LAUNCH` now refuses. By our reasoning no valid
  buffer can put those LLRs at place 28 (a run of null positions is at most three long),
  but that is not proved (`tb/README_extra.rst`, `runs/wrap_latency.rst`).
- The lane's Liberty view leaves out the slew at the lane's clock pin, which only flat
  timing sees (`doc/integration.rst`).
- Every miss that the own checks find is in `signoff/pending` with its figure.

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
| `tests/formal/` | the SymbiYosys proof that the read-out's `order_read` is unused until the first start after a reset, with a changed copy that must fail |
