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

The routed top level (seventeenth pass, the top's record: `eco17c`, the third timing ECO
on the route stage's top, present RTL, flow of commit f25ad25; 8,494 x 1,183 um): the
four lanes (blue) in a row, the input side at the south end of the west column (address
generator purple, descrambler and input magenta, router green) with control at its north
end (APB and crossings grey), the read-out in the east column (orange) and the strip
under the lanes. Drawn by `scripts/layout_picture.py` from `eco17c`'s routed DEF
(`python3 scripts/layout_picture.py 6_final.def doc/harq_top_routed.png 900` with the
kit's tech and cell LEFs and the lane's LEF; cells only, wires not drawn; 67,372 cells). The lane's own picture (`eco20`, RTL and
flow of commit c6152de, rebuilt unchanged) is `doc/harq_lane_routed.png`.

**Status: both levels are signed off on the present RTL (SIGNOFF PASS), with one known
miss that the sign-off command does not measure: the slew of one clock pin in the lane
against the SDC's clock-path limit (Known issues).** The lane's record `eco20` passes with
setup +0.295 ns and hold +0.073 ns. The top's record `eco17c` (seventeenth pass) passes
30 checks with setup +0.122 ns and hold +0.028 ns, and flat timing passes in both modes
at both corners (`runs/second_pass.rst`). The input side sends the word that holds both
the end of a new transmission's first pass and the start of its second as one update,
with an overwrite mask split at `k0` (`doc/input_side.rst`), so `make combine-latency`
holds every LLR to 12 cycles, the beats that start a second pass included. Rows still
open in `signoff/pending`, all outside what the sign-off command measures: the top's
hand-off views against flat timing (`views_compare`), the clock trunk report (34 faults
on `eco17c`, none on the lane drops), the lane's start utilization at its frozen outline
(49.6% against 52% +/- 2) and the partition check that repeats it, and the read-out rate
of small blocks (`readout_rate`), each with its attempts recorded.

## Release 1.0

Release 1.0 is commit 14c6e74, tagged `v1.0`, rebuilt from a fresh clone with `make
signoff` (`runs/rebuild.rst`). Its lane release run failed the mutant bar of the design's
own bench (24 of 30, at least 85%), so it was not signed off as a release, and later
faults were found on it (`runs/input_repair.rst`, `runs/wrap_latency.rst`). The top's
record of that time, `eco15c`, is rebuilt by `make top-record` at commit d5a5930, whose
RTL and flow made it; from commit f25ad25 on, `make top-record` builds `eco17c`. The scripts
of the earlier top ECO chains stay in the tree, outside the build and CI, and the layout
of record no longer needs them: `make top-eco15` to `top-eco15c` (the fifteenth pass, at
d5a5930), `make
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
| combine latency without contention, every LLR of every beat | at most 12 cycles | 11 cycles over 54,112 LLRs in 660 packets, 464 of their beats meeting the wrap at `NCB`; 11 cycles over the 40 packets of the largest valid `F` in the smallest buffers, and the 32 descriptors with more filler bits refused at `LAUNCH`; 12 cycles over the 210 packets whose timed beat starts the second pass of a new transmission (at most 12 at full rate, 9 alone), and 12 over the whole table of 816 such packets (outside CI) | `make combine-latency` on the RTL of 833435a, and in the CI dry runs at f9da9bf, f48858a and a84c5f9 (`doc/own_checks.rst`); on the RTL of 52c0343 the second-pass set read 14 cycles with 75 of 210 packets over (`runs/second_pass.rst`) |
| no control output unknown after reset (four-state) | none | none at either level | `make reset-xcheck` on the RTL of 52c0343, run during the fifteenth pass's ECOs (`runs/wrap_latency.rst`) |
| end-of-life derate, transition limits and uncertainty in every SDC | present | all six SDCs (the top's flow SDC added) | `make sdc-check` on the SDCs and the synthesized netlists of the fifteenth pass (RTL of 52c0343), run during its ECOs (`runs/wrap_latency.rst`) |
| bench runs on RTL | all pass | 16 of 16 (12 runs, clock, reset and top checks) at the top, 15 of 15 at the lane; the top's runs hold the `llr_ready` stalls inside each packet to the specification's causes (`tb/README.rst`) | on the present RTL (833435a): both recorded sign-off runs; the same on the RTL of 52c0343 in the earlier records |
| coverage, lines and branches | 90% | top 98.9% and 98.3%; lane 99.5% and 99.4% | the same runs on the present RTL, and the top's record `eco17c` |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 of 30 / 18 of 20; lane 30 of 30 / 20 of 20 | the same runs on the present RTL, and both records; the top's survivor among all is place 28 of the stage-1 slot mask for one LLR of index 3 to 6, which no valid buffer reaches by our reasoning (open items); the control survivors are `order_read` in `rtl/readout_cache.v`, never read before use after a reset (proof in `tests/formal/`, run by hand outside CI), and `clear_accepted` in `rtl/lane_ctrl.v`, which the lane bench catches |
| lane logic cells (synthesis) | about 15,000 planned, 45,000 sign-off ceiling | 13,200 (2,542 flops, 18 clock gates); 13,086 before the bank select copies and the queue's gate enables, 15,274 before the combine step moved into the window | lane synthesis of run 20, `WINDOW_DEPTH` 8, commit c6152de (specification, unit table) |
| top logic cells (synthesis, without buffers) | 28,000 planned, 42,000 sign-off ceiling | sign-off's size count 41,887 (41,573 before the split word of the second pass, 40,215 before the input side's sub-beat queue) | `signoff run signoff/harq_top.toml --only size` on the synthesis of the RTL of 833435a (specification, unit table) |
| lane partition utilization at start | 52% | 49.6% (open, row `lane_floorplan:utilization`); 49.4% at commit 8c1383b, 52.0% at 43ce1a7, 53.1% at c23c230 | `make lane-floorplan-check` on the RTL of commit c6152de (run 20; outline frozen; `doc/physical.rst`, Floorplan) |
| lane setup WNS at global placement, slow corner, end of life | no worse than -0.5 ns | +0.76 ns | `make lane-place`, commit 2da190e |
| top setup WNS at placement, slow corner, end of life | no worse than -0.5 ns | -3.019 ns with the flow SDC, missed; after the tree -1.474 ns, and +0.027 ns after the repair at global route | `make top-route`, seventeenth pass (the base of the record `eco17c`), flow of commit 57e5e6f, present RTL (`runs/second_pass.rst`); the sixteenth pass read -4.17 ns and did not converge at global route; the fifteenth, on the RTL of 52c0343, -1.599 ns (`runs/wrap_latency.rst`), the fourteenth -1.540 ns, the thirteenth -0.42 ns at its fourth placement (`runs/top_place.rst`) |
| channels between lanes | at most 100 um | 62.88 um | `make partition-check` on `eco17c`, flow of commit f25ad25 (first measured at 43ce1a7) |
| strip track use east of `u_lane0` | within the strip | 557 wires on 836 tracks west of `u_lane0` (66.6%), at most 62.1% further east | top placement of the fifteenth pass (`runs/wrap_latency.rst`); not measured on the seventeenth pass, the record's |
| lane, routed: setup / hold at sign-off | at least 0 | +0.295 ns (slow) / +0.073 ns (fast) | `signoff run signoff/harq_lane.toml --record`, lane `eco20` (run 20 and its clock leaf split ECO; RTL and flow of commit c6152de), recorded at commit c6152de, again at 252ca33 and at 8b84ead with the top, from the full rebuild at 25c432e (`runs/rebuild.rst`), at 48203cc and 0eaed1a with the repaired input side's benches, at c15171a with the rule on `F` and at 963aeb1 on the RTL of 833435a (`runs/lane_route.rst`, run 20; `runs/signoff.csv`); verdict **SIGNOFF PASS**. Run 18 read -0.549 ns (18 endpoints) / +0.067 ns, run 11 -0.722 ns / -0.057 ns |
| lane: slew, capacitance, fanout; clock sink slew (typ) | 0.8 ns data, kit limits; 150 ps | none, none, none; passes | the sign-off run of the row above (run 18: 63 slew pins; run 20 before its ECO: one sink at 232 ps) |
| lane: DRC, LVS, antennas, routing, IR drop | clean, the lane's 1.2% share of the 3% | clean, clean, clean, clean, pass | the sign-off run of the row above |
| top, routed: setup / hold at sign-off | at least 0 | +0.122 ns (slow) / +0.028 ns (fast); every mode and corner passes | `signoff run signoff/harq_top.toml --record`, seventeenth top pass `eco17c` (the third timing ECO on the route stage's top, present RTL, flow of commit f25ad25; lane views of `eco20`) (`runs/second_pass.rst`, `runs/signoff.csv`); verdict **SIGNOFF PASS**. The rounds before it, judged on sign-off's extraction of each: `base` -0.831 ns with 348 slew pins, `eco17` -0.040 ns with 14, `eco17b` +0.122 ns with 5 and the clock tap's antenna net; the fifteenth pass `eco15c`, on the RTL of 52c0343, read +0.228 ns / +0.050 ns |
| top port-register skew | at most 0.5 ns (`clk`), 0.6 ns (`pclk`) | 0.235 ns (`clk`, slow), 0.339 ns (`pclk`, slow) | the sign-off run of the row above (0.222 ns for `clk` on `eco15c`) |
| top slew, capacitance, fanout | 0.8 ns data, kit limits | none at any corner; worst slow-corner slew 0.774 ns at `wire18544/A` | the sign-off run of the row above (`eco17b`: 5 slow-corner pins, which `eco17c`'s repeaters at their drivers mended) |
| top antennas | none over the ratio | none | the sign-off run of the row above (diodes by the ECOs; the clock tap `clk_tap_east_6/A`, 422.55 on `eco17b`, by `eco17c`'s diode in its column) |
| top DRC, LVS, IR drop, routing check | clean, the top's 1.8% share of the 3% | clean (lanes as signed black boxes), clean, 0.23% (2.70 mV), pass | the sign-off run of the row above (power 86.1 mW in `workload`) |
| top levels (the lane's own run is PASS) | PASS | PASS: the top reads the views of lane `eco20`, whose own record is SIGNOFF PASS | the sign-off run of the row above |
| top detailed routing | no violations | 0 open nets; 1 spacing marker against held wiring, clean at sign-off's DRC | the ECO of `eco17c` (`make top-eco17c`), flow of commit f25ad25 (`runs/second_pass.rst`) |
| insertion delay and skew, flat, slow / fast | 5.1 ns, 0.7 ns | 4.149 ns, 0.637 ns / 2.014 ns, 0.346 ns; pass | `make clock-flat` on `eco17c` and lane `eco20` with the extraction of both records, flow of commit f25ad25; `eco15c` read 4.199 ns and 0.664 ns, the fourteenth pass 4.108 ns and 0.703 ns (FAIL) |
| flat timing, func and shift, slow and fast | setup and hold at least 0 | func slow setup +0.095 ns, hold +0.135 ns; fast hold +0.028 ns (both modes); shift slow setup +3.563 ns; pass | `make flat-timing`, same databases and commit |
| clock-path slew, every clock pin | at most 0.4 ns (the SDCs' `-clock_path` limit) | top: none over, worst 0.241 ns (`ANTENNA_142/A`, slow); lane: `u_window/clock_span_2811282/A` 0.407 ns at the slow corner in both modes, fails (Known issues) | `make clock-path-slew` on both levels' record folders, same databases and commit (`doc/own_checks.rst`) |
| trunk report of the routed levels | clean | 34 faults, all at the top and none on the four lane drops: Metal2 jogs and Via2 and Via3 stacks at the trunk buffers (55 on `eco15c`, 48 in the fourteenth pass); the lane's clk has none; fails (open, row `trunk_report`) | `make trunk-report`, same databases and commit |
| hand-off views read back | every view loads, links and is annotated | 67,376 instances linked, no net unannotated; slow setup +0.122 ns, fast hold +0.028 ns (reported, not judged), as sign-off's record | `make views` and the read-back of `make views-check` (run by hand with its command, since the top's comparison fails) on `eco17c` and lane `eco20`, flow of commit f25ad25 |
| Liberty views against flat timing (boundary slack) | within 0.020 ns | lane: 88 slacks within 0.020 ns, pass; top: 13 slacks beyond (reset inputs up to 0.98 ns better in the view, `scan_in` 0.046 ns better, some outputs up to 0.049 ns worse), fails (open, row `views_compare`) | `make views-check` on `eco17c` and lane `eco20`, flow of commit f25ad25 (`doc/integration.rst`); `eco15c` had 14 beyond; on the lane views written without the derate, 77 of 88 beyond |
| scan shift through every chain | all chains | 8 of 8 chains, 21,016 flops, pass; seven `clk` chains of 2,845 or 2,846 flops, the `pclk` chain 1,098 | `make top-scan` on `eco17c`'s routed netlist (flow of commit f25ad25) with the netlist of the lane views of `eco20`; the lane's own chain (2,542 flops) passes `make lane-scan` |
| top layout cells beside synthesized logic cells | none | 67,372 cells placed against 41,887 logic cells (sign-off's size count, buffers and ties aside) | the top's record run, `eco17c` |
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
| `make flat-timing`, `make clock-flat`, `make trunk-report`, `make partition-check`, `make clock-path-slew`, `make flat-checks-selftest` | flat timing, flat insertion delay and skew, the clock trunk report, the partition outline check and the slew of every clock pin against the SDC's clock-path limit (`make flat-checks` runs all five) |
| `make lane-scan` | scan shift simulation through the lane's chain in its final netlist |
| `make top-scan` | scan shift simulation through all eight chains of the routed top and its lanes |
| `make top-port-skew` | the top's port-register skew ECO (`portskew` variant), with the clock-rule nets held (`runs/top_route.rst`) |
| `make views`, `make views-check` | hand-off views of both levels with a manifest, their boundary slacks against flat timing (`scripts/views_compare.tcl`) and their read-back in OpenROAD (`doc/integration.rst`) |
| `make top-eco` | the top's timing and antenna ECO on the port-skew ECO's database (`portskew_eco` variant, the top's database of record; `TOP_ECO_SOURCE_VARIANT=base` runs it on the route stage's top as `eco`), with the open nets and last markers routed again (`runs/top_route.rst`) |
| `make top-slew-eco` | a second timing ECO on `portskew_eco` (`slew_eco` variant): repeaters on the far loads that miss slew on sign-off's extraction, then the same repair, routes and diodes (`runs/top_route.rst`) |
| `make top-record` | the top's variant of record (`flow/variants.mk`, `eco17c`) with the stages that it needs: `top-final`, then `top-eco17`, the timing and antenna ECO on the route stage's top (`make top-eco` with `TOP_ECO_SOURCE_VARIANT=base`, through `flow/harq_top/eco_port_hold.tcl` with 0.15 ns more hold margin on the LLR inputs), `top-eco17b`, a second round for the slew pins that its routes left, and `top-eco17c`, a third through `flow/harq_top/eco_clock_antenna.tcl`, which also puts a repeater at the driver of each net still over the slew limit on sign-off's extraction and a diode in the column of each clock gate over the antenna ratio; a short against held clock wiring that the fix step leaves is routed again by `flow/harq_top/route_fix_clock.tcl`. The older chains stay in the tree for the records of earlier passes (Release 1.0 and earlier passes) |
| `make rc-fit` | wire capacitance and resistance by layer fitted to sign-off's extraction of a routed database (`RC_FIT_ODB`, `RC_FIT_SPEF`; default the lane of record and its recorded run); prints the tables that `flow/harq_lane/rc_fitted.tcl` (the lane's figures, read in every stage) and `flow/common/rc_signoff.tcl` take, and changes no file |

## Earlier passes

What each pass of the closure changed and measured, from the second to the thirteenth, is in `runs/passes.md`, with the detail in the run records of `runs/`.

## Known issues

Misses that break the kit's rules or the project's own limits but that the sign-off
command does not show, each by its name in a sign-off report:

- `harq_lane:electrical:slew/func/slow_1p08V_125C` and
  `harq_lane:electrical:slew/shift/slow_1p08V_125C`: `u_window/clock_span_2811282/A`
  at 0.4072 ns against the SDCs' clock-path limit of 0.4 ns (net
  `clknet_4_7__leaf_u_window/compute_clk` from `clkbuf_4_7__f_u_window/compute_clk`, a
  `sg13g2_buf_16` far from the span buffer), in the lane of record `eco20`. The sign-off
  command's slew check passes it: it holds a propagated clock to the design's 0.8 ns
  limit only. `make clock-path-slew` fails on it (typical corner 0.345 ns, fast 0.290 ns;
  the top's clock pins are at most 0.241 ns). A mend changes the lane's clock tree, and
  so its views, and the top would be laid out again from its synthesis; it is not done.

## Open items

- The trunk report at the top (row `trunk_report`): 34 faults on the record `eco17c`, none
  on the four drops from the lane delay buffers to the lane clock pins, which the flow
  draws as one Metal4 run on the trunk rule each, held through the detailed route
  (`trunk_drops.tcl`, `doc/top_physical.rst`). All 34 are the short Metal2 jogs and Via2
  and Via3 stacks by which the router reaches the trunk buffers' pins (entry 4, main 16,
  west 8, east 6). `eco15c` read 55 (31 on the drops), the fourteenth pass 48, the
  thirteenth 52; a second attempt on the thirteenth pass, with each drop moved into the
  channel at its pair point, read 49 and was not taken (`runs/top_route.rst`).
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
  0.98 ns better in the view), `scan_in` and some outputs (row `views_compare`); the
  lane's views agree within 0.020 ns.
- The top's mutant run keeps one survivor in the address generator: place 28 of the
  stage-1 slot mask dropped for one LLR of index 3 to 6. The extra bench's `small_blocks`
  run killed it with `F` up to 63, which `LAUNCH` now refuses. By our reasoning no valid
  buffer can put those LLRs at place 28 (a run of null positions is at most three long),
  but that is not proved (`tb/README_extra.rst`, `runs/wrap_latency.rst`).
- The lane's Liberty view leaves out the slew at the lane's clock pin, which only flat
  timing sees (`doc/integration.rst`).
- Every other miss that the own checks find is in `signoff/pending` with its figure.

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
