# Wentletrap-HARQ

Wentletrap-HARQ is the LTE downlink turbo de-rate-matching and HARQ soft-combining unit
of an automotive telematics modem, as a hard block in IHP SG13G2 at 100 MHz. It takes
demapped 6-bit LLRs eight a cycle, descrambles them, walks the inverse circular buffer
of each code block, and combines every LLR as a 4-bit soft value into a HARQ buffer of
262,144 soft values in 16 SRAM banks. The turbo decoder reads a code block back in
natural order, eight triples a cycle. Parameters come over APB4 on their own clock. The
top level `harq_top` holds four copies of the hardened lane partition `harq_lane`,
each with four of the banks.

![Routed lane partition](doc/harq_lane_routed.png)

The routed lane partition of the first pass, commit 3387709 (1,701 x 922 um), the one the top reads: four SRAM banks (yellow) in two pairs, the
band of combine logic between them and the pin channel down the middle. Drawn by
`make lane-image` from the lane's GDS.

![Routed top level](doc/harq_top_routed.png)

The routed top level of the second pass, flow at commit 8bc4476 (8,494 x 1,183 um): the four lanes (blue) in a row, the input side in the west column
(address generator purple, descrambler and input magenta, router green, APB and crossings
grey), the read-out in the east column (orange) and the strip under the lanes. Drawn by
`scripts/layout_picture.py` from the routed DEF (cells only, wires not drawn).

**Status: not signed off.** Both levels are routed to GDS and have had full sign-off
runs; the misses are listed in `signoff/pending` and below. The RTL is frozen at commit
9d6cddf (see the specification's section on RTL freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, new transmission (`bench_newtx_cycles`) | at most 14,400 cycles | 10,813 | bench `workload`, commit 355b10c |
| throughput, retransmission (`bench_retx_cycles`) | at most 14,400 cycles | 10,816 | bench `workload`, commit 355b10c |
| read-out of a K = 5,184 block (`bench_readout_cycles`) | at most 720 cycles | 688 | bench `workload`, commit 355b10c |
| read-out of a K = 2,016 block (R = 64) | none stated | 502 cycles for 253 beats | bench `readout`, commit 355b10c |
| read-out of every LTE block size | completes, data as the model | 188 of 188 | `harq_extra_tb +test=readout_sizes`, commit 355b10c |
| combine latency without contention | at most 12 cycles | 10 cycles over 30 beats | `make combine-latency`, commit 9d6cddf |
| no control output unknown after reset (four-state) | none | none at either level | `make reset-xcheck`, commit 9d6cddf |
| end-of-life derate, transition limits and uncertainty in every SDC | present | all six SDCs (the top's flow SDC added) | `make sdc-check` in the CI dry run of commit 3b1f500 |
| bench runs on RTL | all pass | 16 of 16 at the top (12 runs and the extra bench), 15 of 15 at the lane | sign-off runs of both levels of the second pass, commit 731058e |
| coverage, lines and branches | 90% | 98.9% and 98.5% (top) | `signoff --only coverage`, commit 95e04b4; passes in the sign-off runs of commit 3387709 |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 of 30 / 15 of 20; lane 30 of 30 / 20 of 20 | `signoff --only mutants`, commits 355b10c and 3711db2; passes in the sign-off runs of commit 3387709 |
| lane logic cells (synthesis) | about 15,000 planned, 45,000 sign-off ceiling | 15,291 | lane synthesis, `WINDOW_DEPTH` 8, commit 2da190e |
| top logic cells (synthesis) | 28,000 planned, 42,000 sign-off ceiling | 37,359 | top synthesis, commit 9d6cddf |
| lane partition utilization at start | 52% | 52.0% | `make lane-floorplan-check`, `make partition-check`, commit 43ce1a7 |
| lane setup WNS at global placement, slow corner, end of life | no worse than -0.5 ns | +0.76 ns | `make lane-place`, commit 2da190e |
| top setup WNS at placement, slow corner, end of life | no worse than -0.5 ns | -0.42 ns | `make top-place`, commit bb5cea4 (`runs/top_place.rst`) |
| channels between lanes | at most 100 um | 62.88 um | `make partition-check`, commit 43ce1a7 |
| strip track use east of `u_lane0` | within the strip | 514 wires on 836 tracks (61.5%) | top placement, commit bb5cea4 |
| lane, routed, first pass: setup / hold at sign-off | at least 0 | -1.82 ns (slow) / -0.036 ns (fast) | `signoff run signoff/harq_lane.toml --record`, `eco` variant, commit 3387709 (`runs/lane_route.rst`); the lane views that the top reads |
| lane, first pass: slew, capacitance, fanout; clock sink slew (typ) | 0.8 ns data, kit limits; 150 ps | 151 pins, 5, 1; 155.6 ps | the sign-off run of the row above |
| lane, first pass: DRC, LVS, antennas, IR drop | clean, the lane's 1.2% share of the 3% | clean, clean, clean, pass | the sign-off run of the row above |
| lane, routed, second pass (ECO): setup, clocks, LVS | at least 0; 150 ps; clean | -2.61 ns; passes; 2 opens on the first clock level | `signoff run signoff/harq_lane.toml --record`, run 5 of the second pass, flow at commit 731058e (`runs/lane_route.rst`, `runs/signoff.csv`) |
| top, routed: setup / hold at sign-off | at least 0 | -0.785 ns (slow) / passes | `signoff run signoff/harq_top.toml -D variant=base --record`, second pass, flow at commit 8bc4476 (`runs/top_route.rst`, `runs/signoff.csv`) |
| top port-register skew | at most 0.5 ns | 0.522 ns (3 of 280) | the sign-off run of the row above |
| top slew, capacitance, fanout | 0.8 ns data, kit limits | 3,890 pins, 54, none | the sign-off run of the row above (no repair after routing) |
| top antennas | none over the ratio | 440 nets (no antenna repair) | the sign-off run of the row above |
| top LVS, DRC, IR drop, routing check | clean, the top's 1.8% share of the 3% | LVS not judged (the lane GDS has no run of its own); DRC stopped by the out-of-memory killer, and a DRC-only run had only its wells deck done (clean) at this commit; pass; clean | the sign-off run of the row above |
| top detailed routing | no violations | 0 | `make top-final`, second pass, commit 8bc4476 |
| insertion delay and skew, flat, slow / fast | 5.1 ns, 0.7 ns | 5.51 ns, 0.95 ns / 2.53 ns, 0.45 ns | `scripts/flat_timing.sh --clock` on the second pass's top (commit 8bc4476) with the first pass's lane views (`runs/top_route.rst`) |
| flat timing, func, slow | setup and hold at least 0 | setup -1.105 ns, hold -0.092 ns (fast -0.086 ns); R12 boundary hold +0.679 ns; SRAM hold +0.174 / +0.075 ns | `scripts/flat_timing.sh`, same databases |
| trunk report of the routed top | clean | 82 faults | `scripts/trunk_report.tcl`, second pass's top, commit 8bc4476 |
| scan shift through every chain | all chains | 8 of 8 chains, 19,446 flops, pass | `scripts/scan_top.sh` on the second pass's routed top (`base`, commit 8bc4476) with the lane views |
| top layout cells (no fill) beside synthesized logic cells | none | 57,508 (and 299 diodes) against 37,359 | second pass's routed top, commit 8bc4476; synthesis of commit 9d6cddf |
| read-out rate, `K` = 2,016 (`readout_rate`) | 8 triples a cycle (318 cycles) | 502 cycles for 253 beats, fails | `harq_extra_tb +test=readout_rate`, commit 9029be1 |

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
| `make lane-final`, `make lane-eco`, `make lane-views` | the lane to GDS, its timing ECO (`eco` variant, the one signed off) and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF) |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top level by stage |
| `make reset-xcheck`, `make combine-latency`, `make sdc-check`, `make own-checks-selftest` | the own four-state reset, combine latency and SDC checks, and their bad inputs |
| `make flat-timing`, `make clock-flat`, `make trunk-report`, `make partition-check`, `make flat-checks-selftest` | flat timing, flat insertion delay and skew, the clock trunk report and the partition outline check |
| `make lane-scan` | scan shift simulation through the lane's chain in its final netlist |
| `make top-scan` | scan shift simulation through all eight chains of the routed top and its lanes |
| `make top-eco` | the top's timing and antenna ECO (`eco` variant, the one signed off) |

## Closed in the second pass

- RTL freeze, at commit 9d6cddf.
- The second review's cases S1, S2, S3, S5 and S6 each have a directed bench run that
  passes (`tb/README.rst`, `doc/design_review.rst`).
- Top: clock crossings listed (the crossings check passes), clock fanout within 8, hold
  at both corners, scan enable buffered, the M4.b markers of the first top removed at
  their cause, a scan shift through all eight chains.
- Lane: clock sink slew within 150 ps at the typical corner (second pass).

## Open items

- Lane timing: the window's hit-flag loop (about 30 stages through `u_window`, `u_ctrl`
  and `u_in`, with several stages driving 90 to 260 fF of wire) misses setup by 0.9 to
  2.6 ns after routing. The ECO repairs it against sign-off's SPEF, but routing the
  changed nets again takes most of the gain back.
- Lane ECO: its incremental reroute leaves `clk` and `clknet_0_clk` (the first clock
  level, on its non-default rule) in two pieces even when neither they nor their drivers
  change, so the second-pass lane fails LVS. The top still reads the first pass's lane.
- Top repair after routing: the top's ECO (`make top-eco`) repairs timing, slew and
  antennas on the old wires, but its incremental global route did not finish in 40
  minutes, so the top's record is the routed database without that repair (setup
  -0.785 ns, 3,890 slew pins, 440 antenna nets).
- Clock: flat insertion 5.51 ns and skew 0.95 ns at the slow corner; the registers behind
  the read-out's clock gates are still the latest. The trunk report finds Metal2 and
  Metal3 runs where the top's trunk nets drop to their buffers and a 0.2 um stub into
  each lane's clock pin.
- Read-out when `R` is a multiple of 8 (review case S4): `K` = 2,016 reads out in 502
  cycles for 253 beats, and `K` = 6,144 in 1,259 for 769; a fix needs either per-entry
  next-word registers (over the top's cell ceiling) or a new mapping of words to lanes.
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
