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

The routed lane partition (run 5 of the second pass, flow at commit 731058e, `base`
variant; 1,701 x 922 um), the one the top reads: four SRAM banks (yellow) in two pairs, the
band of combine logic between them and the pin channel down the middle. Drawn by
`make lane-image` from the lane's GDS.

![Routed top level](doc/harq_top_routed.png)

The routed top level of record (the second pass's database, flow at commit 8bc4476,
`base` variant; 8,494 x 1,183 um): the four lanes (blue) in a row, the input side in the west column
(address generator purple, descrambler and input magenta, router green, APB and crossings
grey), the read-out in the east column (orange) and the strip under the lanes. Drawn by
`scripts/layout_picture.py` from the routed DEF (cells only, wires not drawn).

**Status: not signed off.** Both levels are routed to GDS and have full sign-off runs on
record, both SIGNOFF OPEN: every failing item is listed in `signoff/pending` and below.
DRC and LVS pass at both levels; timing (setup), slew, the top's antennas and port skew,
and the levels check (the lane is not PASS) are open. The RTL is frozen at commit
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
| bench runs on RTL | all pass | 16 of 16 at the top (12 runs and the extra bench), 15 of 15 at the lane | the recorded sign-off runs of both levels (configurations of commits 8027b46 and 604c740) |
| coverage, lines and branches | 90% | top 99.2% and 98.7%; lane 99.4% and 99.3% | the recorded sign-off runs of both levels (configurations of commits 8027b46 and 604c740) |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 of 30 / 15 of 20; lane 30 of 30 / 20 of 20 | the recorded sign-off runs of both levels (configurations of commits 8027b46 and 604c740) |
| lane logic cells (synthesis) | about 15,000 planned, 45,000 sign-off ceiling | 15,291 | lane synthesis, `WINDOW_DEPTH` 8, commit 2da190e |
| top logic cells (synthesis) | 28,000 planned, 42,000 sign-off ceiling | 37,359 | top synthesis, commit 9d6cddf |
| lane partition utilization at start | 52% | 52.0% | `make lane-floorplan-check`, `make partition-check`, commit 43ce1a7 |
| lane setup WNS at global placement, slow corner, end of life | no worse than -0.5 ns | +0.76 ns | `make lane-place`, commit 2da190e |
| top setup WNS at placement, slow corner, end of life | no worse than -0.5 ns | -0.42 ns | `make top-place`, commit bb5cea4 (`runs/top_place.rst`) |
| channels between lanes | at most 100 um | 62.88 um | `make partition-check`, commit 43ce1a7 |
| strip track use east of `u_lane0` | within the strip | 514 wires on 836 tracks (61.5%) | top placement, commit bb5cea4 |
| lane, routed: setup / hold at sign-off | at least 0 | -1.337 ns (slow, 36 endpoints) / +0.031 ns (fast) | `signoff run signoff/harq_lane.toml --record`, run 5 `base` (flow at commit 731058e), configuration of commit 8027b46 (`runs/lane_route.rst`, `runs/signoff.csv`); the lane that the top reads |
| lane: slew, capacitance, fanout; clock sink slew (typ) | 0.8 ns data, kit limits; 150 ps | 222 pins (slow), 10, none; 132.9 ps | the sign-off run of the row above |
| lane: DRC, LVS, antennas, routing, IR drop | clean, the lane's 1.2% share of the 3% | clean, clean, clean, clean, 0.11% | the sign-off run of the row above |
| top, routed: setup / hold at sign-off | at least 0 | -0.785 ns (slow, 146 endpoints) / passes (least +0.001 ns) | `signoff run signoff/harq_top.toml --record`, `base` (flow at commit 8bc4476, lane views of the row above), configuration of commit 604c740 (`runs/top_route.rst`) |
| top port-register skew | at most 0.5 ns | 0.522 ns (3 of 280) | the sign-off run of the row above |
| top slew, capacitance, fanout | 0.8 ns data, kit limits | 4,051 pins, 54, none | the sign-off run of the row above (no repair after routing) |
| top antennas | none over the ratio | 440 nets (no antenna repair) | the sign-off run of the row above |
| top DRC, LVS, IR drop, routing check | clean, the top's 1.8% share of the 3% | clean (lanes as signed black boxes), clean, pass, clean | the sign-off run of the row above |
| top levels (the lane's own run is PASS) | PASS | the lane's run says OPEN | the sign-off run of the row above |
| top detailed routing | no violations | 0 | `make top-final`, second pass, commit 8bc4476 |
| insertion delay and skew, flat, slow / fast | 5.1 ns, 0.7 ns | 5.51 ns, 0.95 ns / 2.53 ns, 0.45 ns | `make clock-flat` on the top of the row above with the lane views of run 5 `base` (`runs/top_route.rst`, third pass) |
| flat timing, func, slow | setup and hold at least 0 | setup -0.781 ns, hold -0.097 ns (fast -0.092 ns); R12 boundary hold +0.522 / +0.169 ns; SRAM hold +0.150 / +0.066 ns | `make flat-timing`, same databases (flow's SPEF) |
| trunk report of the routed levels | clean | 87 faults (82 top, 5 lane) | `make trunk-report`, same databases |
| scan shift through every chain | all chains | 8 of 8 chains, 19,446 flops, pass | `make top-scan` on the routed top (`base`, flow at commit 8bc4476) with the netlist of the lane views of run 5 `base` |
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
| `make lane-final`, `make lane-views` | the lane to GDS and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF) from the signed-off variant (`flow/variants.mk`, `base`) |
| `make lane-eco` | the lane's timing ECO after routing (`eco` variant; not part of `make signoff`, see `runs/lane_route.rst`) |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top level by stage |
| `make reset-xcheck`, `make combine-latency`, `make sdc-check`, `make own-checks-selftest` | the own four-state reset, combine latency and SDC checks, and their bad inputs |
| `make flat-timing`, `make clock-flat`, `make trunk-report`, `make partition-check`, `make flat-checks-selftest` | flat timing, flat insertion delay and skew, the clock trunk report and the partition outline check |
| `make lane-scan` | scan shift simulation through the lane's chain in its final netlist |
| `make top-scan` | scan shift simulation through all eight chains of the routed top and its lanes |
| `make top-port-skew` | the top's port-register skew ECO (`portskew` variant; not part of `make signoff`: it meets the skew, but the detailed router leaves 16 trunk nets open, see `runs/top_route.rst`) |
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

## Open items

- Lane timing: setup -1.337 ns at the slow corner on 36 endpoints. The enables of the
  window's and input queue's clock gates come from the hit-flag loop (27 stages through
  `u_window`, `u_ctrl` and back), and the gates see the clock 1.34 ns before the flops
  that launch into them; the loop's nets run across the band between the banks. The
  rest are the loop's own flags, entry data from the compute stage and four input ports
  (up to -0.46 ns). `runs/lane_route.rst` (third pass) is the report behind a change of
  the window that the freeze allows; it was not made.
- Lane slew: 222 pins over 0.8 ns at the slow corner (worst behind an input buffer that
  drives 400 fF once routed); the route stage has no repair after global routing.
- Lane ECO: its incremental reroute leaves the first clock level in two pieces, so it is
  not part of `make signoff`.
- Top repair after routing: the route stage repairs neither timing nor slew nor
  antennas, so the record has setup -0.785 ns, 4,051 slew pins and 440 antenna nets.
  The ECO's incremental global route did not end (40 minutes twice, 27 minutes a third
  time), and an ECO that routes every net again gave -1.83 ns, 2,707 slew pins and 372
  antenna nets (`runs/top_route.rst`), so it was not adopted.
- Clock: flat insertion 5.51 ns and skew 0.95 ns at the slow corner (the registers behind
  some of the read-out's clock gates are the latest), and port-register skew 0.522 ns
  (three read-out port registers, `rdesc_req_slot[2]`, `phase[7]` and `rdesc_end`, on
  the east register tap, 22 ps too early). The port-skew ECO (`make top-port-skew`)
  meets the skew with a clock buffer in front of each, but the detailed router then
  leaves 16 untouched trunk nets on their non-default rule open, as the lane's ECO did
  with its first level, so it is not signed off (`runs/top_route.rst`). A later east tap would also delay the launch of the top's worst setup path (read-out
  order register at 4.91 ns into an entry word captured behind its gate at 4.66 ns), so
  the taps need balancing branch by branch, not one more stage. The trunk report finds
  Metal2 and Metal3 runs where the trunk nets drop to their buffers and a 0.2 um stub into each lane's clock
  pin, and the lane's first level dropping to Metal2 at one buffer.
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
