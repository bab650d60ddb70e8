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

The routed top level (fourteenth pass, the top's record: `eco13c`, the third timing ECO
on the route stage's top of the repaired input side, flow of commit c9b05e5; 8,494 x
1,183 um): the four lanes (blue) in a row, the input side in the west column (address
generator purple, descrambler and input magenta, router green, APB and crossings grey),
the read-out in the east column (orange) and the strip under the lanes. Drawn by
`scripts/layout_picture.py` from `eco13c`'s routed DEF (`python3 scripts/layout_picture.py
6_final.def doc/harq_top_routed.png 900` with the kit's tech and cell LEFs and the lane's
LEF; cells only, wires not drawn; 66,741 cells). The lane's own picture (`eco20`, RTL and
flow of commit c6152de, rebuilt unchanged) is `doc/harq_lane_routed.png`.

**Status: both levels laid out and signed off again on the repaired input side and the
derated lane views; both SIGNOFF PASS.** Four faults found on release 1.0 (commit 14c6e74)
are mended (`runs/input_repair.rst`): LLRs of small code blocks reached their bank up to
31 cycles after acceptance (now at most 11, and 12 with filler bits, by `make
combine-latency`, which no longer exempts any beat), a short or cut packet left the next
code block of its codeword descrambled from the wrong sequence position, the read-out
miss was listed from one buffer placement (now measured at every `BASE` mod 16), and the
Liberty views left the end-of-life derate out of their check arcs (now derated, and
`make views-check` compares them with flat timing). The lane's layout is unchanged
(`eco20`, SIGNOFF PASS, setup +0.295 ns, hold +0.073 ns, recorded again at commit
0eaed1a). The top was laid out again from its RTL with the lane views derated
(`eco13c`, `runs/input_repair.rst`): SIGNOFF PASS with 30 checks, setup +0.125 ns and
hold +0.085 ns, and flat timing passes in both modes at both corners. Open since this
layout: the flat skew at the slow corner is 0.703 ns against 0.7 (row `clock_flat`), and
the top's hand-off views differ from flat timing at the reset inputs and some outputs
(row `views_compare`). Rows still open in `signoff/pending`, all outside what the sign-off
command measures: these two, the clock trunk report (48 faults at the top), the lane's
start utilization at its frozen outline (49.6% against 52% +/- 2) and the partition check
that repeats it, and the read-out rate of small blocks
(`readout_rate`), each with its attempts recorded.

## Release 1.0

Release 1.0 is commit 14c6e74, tagged `v1.0`, rebuilt from a fresh clone with `make
signoff` (`runs/rebuild.rst`). Its lane release run failed the mutant bar of the design's
own bench (24 of 30, at least 85%), so it was not signed off as a release, and the four
faults above were found on it. The scripts of the earlier top ECO chains (`make
top-port-skew`, `make top-slew-eco` to `top-slew-eco5`) stay in the tree, outside the
build and CI. They ran in the twelfth pass, on the RTL of commit c6152de
(`runs/top_route.rst`), and the layout of record no longer needs them.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, new transmission (`bench_newtx_cycles`) | at most 14,400 cycles | 10,815 | the recorded sign-off runs of both levels (bench `workload`, RTL of ec27d38) |
| throughput, retransmission (`bench_retx_cycles`) | at most 14,400 cycles | 10,818 | the recorded sign-off runs of both levels (bench `workload`, RTL of ec27d38) |
| read-out of a K = 5,184 block (`bench_readout_cycles`) | at most 720 cycles | 683 | the recorded sign-off runs of both levels (bench `workload`, RTL of ec27d38) |
| read-out of every LTE block size | completes, data as the model | 188 of 188 | `harq_extra_tb +test=readout_sizes` in the recorded sign-off runs of both levels (RTL of ec27d38; first run on the RTL of 56b8ae6, `runs/readout_sizes.rst`) |
| combine latency without contention, every LLR of every beat | at most 12 cycles | 11 cycles over 3,312 LLRs in 148 packets (small blocks as lone first beats and full-rate bursts); 12 cycles over the 13 packets of small blocks with filler bits; a beat that hits one soft value twice is not timed (open items) | `make combine-latency` at commit 48203cc (RTL of ec27d38) and in the CI dry runs after it (`doc/own_checks.rst`); 31 cycles with 72 packets over on the RTL of 14c6e74 |
| no control output unknown after reset (four-state) | none | none at either level | `make reset-xcheck` on the RTL of ec27d38, run beside the top's record (`runs/input_repair.rst`) |
| end-of-life derate, transition limits and uncertainty in every SDC | present | all six SDCs (the top's flow SDC added) | `make sdc-check` on the SDCs and netlists of the top's record, run beside it (`runs/input_repair.rst`) |
| bench runs on RTL | all pass | 16 of 16 (12 runs, clock, reset and top checks) at the top, 15 of 15 at the lane | the recorded sign-off runs of both levels (lane `eco20` and top `eco13c`, recorded at commit 0eaed1a; RTL of ec27d38) |
| coverage, lines and branches | 90% | top 99.2% and 98.8%; lane 99.5% and 99.4% | the recorded sign-off runs of both levels (same runs) |
| mutants, all / control | 26 of 30 / 14 of 20 | top 30 of 30 / 18 of 20; lane 30 of 30 / 20 of 20 | the recorded sign-off runs of both levels at commit 0eaed1a; the top's control survivors are `order_read` in `rtl/readout_cache.v`, never read before use after a reset (proof in `tests/formal/`, run by hand outside CI), and `clear_accepted` in `rtl/lane_ctrl.v`, which the lane bench catches; the new `small_blocks` run kills the survivor at place 28 of the stage-1 slot mask that the runs before it left |
| lane logic cells (synthesis) | about 15,000 planned, 45,000 sign-off ceiling | 13,200 (2,542 flops, 18 clock gates); 13,086 before the bank select copies and the queue's gate enables, 15,274 before the combine step moved into the window | lane synthesis of run 20, `WINDOW_DEPTH` 8, commit c6152de (specification, unit table) |
| top logic cells (synthesis, without buffers) | 28,000 planned, 42,000 sign-off ceiling | sign-off's size count 41,539 (40,215 before the input side's sub-beat queue) | `signoff run signoff/harq_top.toml --only size` on the top's synthesis of the RTL of ec27d38 (specification, unit table) |
| lane partition utilization at start | 52% | 49.6% (open, row `lane_floorplan:utilization`); 49.4% at commit 8c1383b, 52.0% at 43ce1a7, 53.1% at c23c230 | `make lane-floorplan-check` on the RTL of commit c6152de (run 20; outline frozen; `doc/physical.rst`, Floorplan) |
| lane setup WNS at global placement, slow corner, end of life | no worse than -0.5 ns | +0.76 ns | `make lane-place`, commit 2da190e |
| top setup WNS at placement, slow corner, end of life | no worse than -0.5 ns | -1.540 ns with the flow SDC (worst a scan-out path), missed; after the tree -0.954 ns (TNS -14.8 ns) in the functional mode, and +0.047 ns after the repair at global route | `make top-record`, fourteenth pass, commit 48203cc (`runs/input_repair.rst`); the thirteenth pass read -0.42 ns at its fourth placement (`runs/top_place.rst`) |
| channels between lanes | at most 100 um | 62.88 um | `make partition-check` on `eco13c`, flow of commit c9b05e5 (first measured at 43ce1a7) |
| strip track use east of `u_lane0` | within the strip | 555 wires on 836 tracks west of `u_lane0` (66.4%), at most 54.1% further east | top placement of the fourteenth pass, commit 48203cc |
| lane, routed: setup / hold at sign-off | at least 0 | +0.295 ns (slow) / +0.073 ns (fast) | `signoff run signoff/harq_lane.toml --record`, lane `eco20` (run 20 and its clock leaf split ECO; RTL and flow of commit c6152de), recorded at commit c6152de, again at 252ca33 and at 8b84ead with the top, from the full rebuild at 25c432e (`runs/rebuild.rst`) and at 48203cc and 0eaed1a with the repaired input side's benches (`runs/lane_route.rst`, run 20; `runs/signoff.csv`); verdict **SIGNOFF PASS**. Run 18 read -0.549 ns (18 endpoints) / +0.067 ns, run 11 -0.722 ns / -0.057 ns |
| lane: slew, capacitance, fanout; clock sink slew (typ) | 0.8 ns data, kit limits; 150 ps | none, none, none; passes | the sign-off run of the row above (run 18: 63 slew pins; run 20 before its ECO: one sink at 232 ps) |
| lane: DRC, LVS, antennas, routing, IR drop | clean, the lane's 1.2% share of the 3% | clean, clean, clean, clean, pass | the sign-off run of the row above |
| top, routed: setup / hold at sign-off | at least 0 | +0.125 ns (slow) / +0.085 ns (fast); every mode and corner passes | `signoff run signoff/harq_top.toml --record`, fourteenth top pass `eco13c` (the third timing ECO on the route stage's top of the repaired input side, flow of commit c9b05e5; lane views of `eco20` with derated check arcs), recorded at commit c9b05e5 and again at 0eaed1a with the `small_blocks` run in its bench list, same figures (`runs/input_repair.rst`, `runs/signoff.csv`); verdict **SIGNOFF PASS**. Its second ECO `eco13b` read +0.125 ns / +0.018 ns and passed too; the thirteenth pass (release 1.0) read +0.109 ns / +0.062 ns |
| top port-register skew | at most 0.5 ns (`clk`), 0.6 ns (`pclk`) | 0.289 ns (`clk`, slow), 0.345 ns (`pclk`, slow) | the sign-off run of the row above (0.231 ns for `clk` in the thirteenth pass) |
| top slew, capacitance, fanout | 0.8 ns data, kit limits | none at any corner | the sign-off run of the row above (`eco13` before the second ECO: 16 slow-corner pins) |
| top antennas | none over the ratio | none | the sign-off run of the row above (diodes by the ECOs) |
| top DRC, LVS, IR drop, routing check | clean, the top's 1.8% share of the 3% | clean (lanes as signed black boxes), clean, 0.23% (2.73 mV), pass | the sign-off run of the row above (power 87.0 mW in `workload`) |
| top levels (the lane's own run is PASS) | PASS | PASS: the top reads the views of lane `eco20`, whose own record is SIGNOFF PASS | the sign-off run of the row above |
| top detailed routing | no violations | 0 open nets; 16 spacing markers against held wiring, clean at sign-off's DRC | the ECO of `eco13c` (`make top-eco13c`), flow of commit c9b05e5 (`runs/input_repair.rst`) |
| insertion delay and skew, flat, slow / fast | 5.1 ns, 0.7 ns | 4.108 ns, 0.703 ns / 1.978 ns, 0.364 ns; skew over at the slow corner (open, row `clock_flat`) | `make clock-flat` on `eco13c` and lane `eco20` with the parasitics of their recorded sign-off runs, flow of commit c9b05e5; the thirteenth pass read 4.107 ns and 0.668 ns |
| flat timing, func and shift, slow and fast | setup and hold at least 0 | func slow setup +0.103 ns, hold +0.210 ns; fast hold +0.006 ns at `scan_in[0]` into the first flop of chain 0 (both modes); pass | `make flat-timing`, same databases and commit; on `eco13b` fast hold read -0.065 ns at `llr_data[9]`, which `eco13c` repaired (`runs/input_repair.rst`) |
| trunk report of the routed levels | clean | 48 faults, all at the top: Metal2 wires and Via2 and Via3 stacks at the lane drops and the trunk buffers (52 in the thirteenth pass); the lane's clk has none | `make trunk-report`, same databases and commit |
| hand-off views read back | every view loads, links and is annotated | 66,745 instances linked, no net unannotated; slow setup +0.125 ns, fast hold +0.085 ns (reported, not judged), as sign-off's record | `make views` and the read-back of `make views-check` on `eco13c` and lane `eco20`, flow of commit c9b05e5 |
| Liberty views against flat timing (boundary slack) | within 0.020 ns | lane: 88 slacks within 0.020 ns, pass; top: 14 slacks beyond (reset inputs up to 0.92 ns better in the view, some outputs up to 0.049 ns worse), fails (open, row `views_compare`) | `make views-check` on `eco13c` and lane `eco20`, flow of commit c9b05e5 (`doc/integration.rst`); on the lane views written without the derate, 77 of 88 beyond |
| scan shift through every chain | all chains | 8 of 8 chains, 20,964 flops, pass; seven `clk` chains of 2,838 flops, the `pclk` chain 1,098 | `make top-scan` on `eco13c`'s routed netlist (flow of commit c9b05e5) with the netlist of the lane views of `eco20`; the lane's own chain (2,542 flops) passes `make lane-scan` |
| top layout cells beside synthesized logic cells | none | 66,741 cells placed against 41,539 logic cells (sign-off's size count, buffers and ties aside) | the top's record run, `eco13c` |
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
| `make reset-xcheck`, `make combine-latency`, `make sdc-check`, `make own-checks-selftest` | the own four-state reset, combine latency and SDC checks, and their bad inputs |
| `make flat-timing`, `make clock-flat`, `make trunk-report`, `make partition-check`, `make flat-checks-selftest` | flat timing, flat insertion delay and skew, the clock trunk report and the partition outline check |
| `make lane-scan` | scan shift simulation through the lane's chain in its final netlist |
| `make top-scan` | scan shift simulation through all eight chains of the routed top and its lanes |
| `make top-port-skew` | the top's port-register skew ECO (`portskew` variant), with the clock-rule nets held (`runs/top_route.rst`) |
| `make views`, `make views-check` | hand-off views of both levels with a manifest, their boundary slacks against flat timing (`scripts/views_compare.tcl`) and their read-back in OpenROAD (`doc/integration.rst`) |
| `make top-eco` | the top's timing and antenna ECO on the port-skew ECO's database (`portskew_eco` variant, the top's database of record; `TOP_ECO_SOURCE_VARIANT=base` runs it on the route stage's top as `eco`), with the open nets and last markers routed again (`runs/top_route.rst`) |
| `make top-slew-eco` | a second timing ECO on `portskew_eco` (`slew_eco` variant): repeaters on the far loads that miss slew on sign-off's extraction, then the same repair, routes and diodes (`runs/top_route.rst`) |
| `make top-record` | the top's variant of record (`flow/variants.mk`, `eco13c`) with the stages that it needs: `top-final`, then `top-eco13`, `top-eco13b` and `top-eco13c`, the three timing and antenna ECOs on the route stage's top (`make top-eco` with `TOP_ECO_SOURCE_VARIANT` and `TOP_ECO_VARIANT`; the third runs `flow/harq_top/eco_port_hold.tcl` with more hold margin on the LLR inputs); the older chains (`top-port-skew`, `top-slew-eco` to `top-slew-eco5`) stay for the twelfth pass's record |
| `make rc-fit` | wire capacitance and resistance by layer fitted to sign-off's extraction of a routed database (`RC_FIT_ODB`, `RC_FIT_SPEF`; default the lane of record and its recorded run); prints the tables that `flow/harq_lane/rc_fitted.tcl` (the lane's figures, read in every stage) and `flow/common/rc_signoff.tcl` take, and changes no file |

## Earlier passes

What each pass of the closure changed and measured, from the second to the thirteenth, is in `runs/passes.md`, with the detail in the run records of `runs/`.

## Open items

- The trunk report at the top (row `trunk_report`): 48 faults on the record (52 on the
  thirteenth pass), where each lane branch drops to its lane's clock pin on Metal2
  through the lane's pin field and the trunk buffers are reached by short Metal2 and
  Metal3 jogs. A second attempt on the thirteenth pass, with each drop moved into the
  channel at its pair point, was routed and taken through both ECOs: 49 faults, all of
  them pin access at the trunk buffers and the lane pins, with one slow-corner slew pin
  over at sign-off and the flat skew at 0.717 ns, so it was not taken. A third attempt, with the pin accesses drawn by script and held,
  was not made (`runs/top_route.rst`).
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
- The flat skew at the slow corner is 0.703 ns against 0.7 (row `clock_flat`): the
  earliest sinks are in `u_lane2` and the latest in the read-out cache, and the lanes'
  own tree spreads their sinks over 0.605 ns behind the pin. A delay of about 15 ps on
  `u_lane2`'s branch of the trunk was not tried.
- The top's hand-off views differ from flat timing at the reset inputs (setup up to
  0.92 ns better in the view), `scan_in` and some outputs (row `views_compare`); the
  lane's views agree within 0.020 ns.
- A beat that hits one soft value twice (a buffer with fewer than eight non-null
  positions, such as `K` = 40, `F` = 39, `NCB` = 64) cannot be timed by the combine
  latency check, and may reach its bank after more than 12 cycles (`doc/own_checks.rst`).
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
