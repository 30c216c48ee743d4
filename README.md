# Niaouli-RXA

Niaouli-RXA is the regex scanning accelerator of a network processor, built in ASAP7 for 1.06 GHz. Packets
arrive on a 64-bit AXI4-Stream, each flow is scanned byte by byte with a hashed-transition automaton, and rule
hits leave as reports on a valid/ready bus. The block is a top level with four copies of one hardened engine
partition of two lanes each, 40 SRAM macros in all, and scans 8 bytes per cycle. Rules load through an APB
slave on its own clock.

![Routed top level (route-13, RTL ea43428, twelve routing passes, 23 violations left; the flavour ECOs ecovt-7 and ecovt-8 change no wire): signal wiring over the four engines in the north and the band in the south; the PLL keep-out is the empty south-west corner](runs/route_top.png)

**Status: the engine is signed off; the top is not (SIGNOFF OPEN, every miss listed).**
The RTL is frozen at commit ea43428, which mends three rule-command faults in the top's rule loader (see
`doc/plan.rst`, RTL freeze); the engine's RTL is unchanged. The shift constraints leave test_mode free, so
that sign-off times the registers behind clock gates in shift.

- **Engine: SIGNOFF PASS (signoff-14, on clean-5, with the current shift constraints).** The rebuild from an empty folder (clean-5, same RTL and floorplan as clean-4) routed to no violations in seven passes, and the clock ECO stage swapped one leaf driver. It passed all 27 checks. Setup is +27.6 ps at SS and hold +0.24 ps at SS (a scan input), as in clean-4. In shift, sign-off now times the registers behind the clock gates and the gates' test-enable pins (setup/shift/SS +7.420 ns, test_mode into an event-queue gate's SE); it counts 33,712 timed endpoints, where signoff-12 counted 33,526 with test_mode held. IR drop is VDD 0.355% and VSS 0.295%, clock slew 37.8 ps, port skew at most 38.7 ps, power 51.43 mW, mutants 29 of 30 and 17 of 20.
- **Top: SIGNOFF OPEN (top-12), not signed off.** The top on the RTL of ea43428 was rebuilt from its tree
  stage with the clustered gate tree (cts-16, grt-16), routed to 23 violations in twelve passes, all at
  engine edges (route-13), and taken through the flavour ECO and the final stage (ecovt-8: 115 swaps; SS
  +5.1 / +14.7 ps, FF +160.4 / +2.2 ps on the flow's own extraction). Its whole sign-off run top-12
  (--record, 11 cores, 2 h 21 min; 25 checks passed) passes setup and hold in every corner and mode
  (setup SS +3.5 ps, hold FF +2.2 ps), slew, clocks, port skew, IR drop, power (259.27 mW), the function checks and the other layout groups. Open, each item on its row in
  `signoff/pending`: macros (the top was laid out on the engine's global-route LEF, whose obstructions
  start 0.55 um further inside the engine's west edge than the routed engine's), routing (the router's 23
  violations and 2 shorts on V6 in sign-off's trace), drc (4 M6.AUX.3) and lvs (4 shorts), all at engine
  edges. Own checks on it (own-9): the target check (30 of 30 on the placed and final databases), scan
  shift, metrics and IR drop pass; flat timing fails SS setup by 49.4 ps on scan_in[3] into u_engine0 and
  FF hold by 4.3 ps on the u_engine1 path, both listed. Its die is 419.04 x 349.92 um (`doc/plan.rst`).
  The hand-off views of this top are written (`doc/handoff.rst`).
- top-10 and top-11 signed off the top before the flavour ECO's new phases (ecovt-7): top-10 ended SIGNOFF
  FAIL on pending rows of the earlier layout that named nothing any more, top-11 with the rows rewritten
  SIGNOFF OPEN, with hold at FF -8.0 ps on 2 endpoints, at TT -0.25 ps, and 3 pins over the slew limit at
  SS also open. ecovt-8 met those by flavour alone: the capture clock's buffers above the two hold
  endpoints and the drivers of the three slew pins took faster flavours.

Figures: the engine's layout and sign-off rows come from clean-5 and signoff-14 (the Makefile of this
commit, whose engine stages are those of a8c1b97); the top's layout and sign-off rows from route-13
(Makefile of 26a23d5), ecovt-8 (Makefile of f4184d2), top-12 and own-9; the function rows (bench,
coverage, mutants) from the RTL of ea43428 and the bench of commit 97ad34a, and the promise rows from the
same RTL and the bench whose promise run checks the short-length bound (promise-sweep-1, promise-3). The
engine starts at 54.92% utilization against the 52% target, a listed miss: a rebuild with the core sized
after the scan swap failed the engine's sign-off (see `doc/plan.rst`, Engine).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput, `workload` | at least 8 bytes per cycle | 8.000 | bench on RTL; sign-off's bench |
| Last report after the last beat, `workload` | at most 448 cycles | 338 | bench on RTL |
| Rate and drain in rounds (windows of 24 places; 8 at 32 bytes), 64 flows | 8 bytes per cycle; at most 5 x L + 128 cycles from 48 bytes, 10 x L + 128 below | 8.000 in every case; seed 1 at 32, 64, 128 and 256 bytes: drains 199, 338, 659 and 1,293 (bounds 448, 448, 768, 1,408); 40 orders at 32 bytes: worst 341 (448); 40 at 40 bytes: worst 358 (528); 20 at 48 bytes: worst 276 (368) | `make bench-promise` (promise-3) |
| Drain in those rounds at 32 and 40 bytes against 5 x L + 128 (listed miss) | at most 288 and 328 cycles | 32 bytes: 5 of 150 orders over, worst 368; 40 bytes: 4 of 150 over, worst 358; 48 bytes: none of 100 over 368, worst 312 | the bench's promise run over seeds 1 to 150 (promise-sweep-1, outside make) |
| Rate and drain, traffic outside the stated promise (listed misses) | 8 bytes per cycle; the drain bound above | rounds with windows of 24 at 32 bytes: 8.000, drain 601 (448); random order keeping 5 x L at 32 and 64 bytes: 7.818 and 7.964, drains 975 (448) and 2,168 (448); mixed 32 to 256 bytes over 128 flows: 7.796, drain 1,217 (1,408); 512 bytes: 5.422 | `make bench-promise` (promise-3, seed 1) |
| Testbench runs | all pass | 12 of 12 (16 of 16 items at the top), 57 s in all | `signoff run --only bench` on the RTL of ea43428 (fn-1) |
| Line and branch coverage | at least 90% | 99.3% and 98.6% | `signoff --only coverage` (fn-1), in CI |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants` on the bench of 97ad34a (fn-2) |
| Engine cells at first synthesis | about 25,000 | 29,210 | synth-1 |
| Top cells at first synthesis (engines apart) | about 14,000 | 43,657 | synth-1 |
| Top cells, buffers and ties aside (size bar) | at most 42,000 | 41,271 | signoff-1 (top) |
| Engine core, aspect 0.71, 52% start | about 165 x 118 um; 52% | 164.0 x 116.6 um; starts at 54.92% after the scan swap (miss, listed) | clean-5, `make check-targets-engine` |
| Top die, about 1.2:1 | about 385 x 320 um in the plan's first sum | 419.0 x 349.9 um (1.198:1), grown from 384.5 x 320.8 um because the band could not be routed (`doc/plan.rst`, Top) | place-2 (top) |
| Channels between engines | at most 12 um | 10.8 um between the rows; 11.988 um between the columns (10.8 um up to top-6) | place-3 (top), grt-10 |
| Engine detailed route | no violation | none after 7 passes; 0 deck violations, LVS clean | route-5, signoff-8 (engine); repeated by clean-4, signoff-12, clean-5 and signoff-14 |
| Top detailed route | no violation | 23 after twelve passes (route-13: 17,631, 3,469, 2,498, 147, 48, 45, 44, 44, 27, 27, 23, 23), all at engine edges: 12 at u_engine3's west edge, 6 at u_engine2's east edge, 5 at u_engine3's east edge; sign-off reads rules/Metal_Spacing/M6 1 and rules/Short/M4 2, M5 2, M6 18, and 2 shorts on V6 in its trace (route-11: 59 after twelve passes) | route-13, top-12 |
| Top DRC and LVS, sign-off | no deck error beyond a stock block's; LVS clean | 4 M6.AUX.3 at (202.47, 194.11), (202.47, 194.14), (380.60, 210.11) um and one more, at u_engine2's and u_engine3's east edges, in the 294 of 1,470 windows that the deck ran on; LVS 4 shorts (VSS to net9231, VDD to net7308, net7240 and _16420_ to the inside of u_engine2 and u_engine3) where the router left violations | top-12 (ecovt-8) |
| Top setup / hold, final stage, func | met | SS +5.1 / +14.7 ps, FF +160.4 / +2.2 ps, on the flow's own extraction after the flavour ECO, which went from -17.5 ps of setup and -10.5 ps of hold in 115 swaps, the capture clock's buffers above the two hold misses and the drivers of the three slew pins among them (ecovt-7: FF hold -8.0 ps) | ecovt-8 (top, route-13) |
| Top setup / hold at global route, func | met | SS -7.1 ps on 2 endpoints (TNS -7.6 ps) / +12.9 ps, FF +150.3 / +6.0 ps, on the clustered gate tree (grt-14 before it: SS -33.8 ps, TNS -658.1 ps) | grt-16 (top) |
| Engine setup / hold, sign-off, func | met | SS +27.6 / +0.24 ps, TT +117.6 / +6.2 ps, FF +168.3 / +3.3 ps; shift met with test_mode free (setup SS +7.420 ns, hold as func) | signoff-14 (clean-5); the same func figures in signoff-8 and signoff-12 |
| Engine port skew, sign-off | at most 47.15 ps (5% of the period) | SS 36.2 ps, TT 37.0 ps, FF 38.7 ps (47.6 ps at SS before the ECO in signoff-8) | signoff-14 (clean-5) |
| Top setup / hold, sign-off, func | met | setup SS +3.5 ps (scan_in[3] into u_engine0), TT +119.2 ps, FF +173.7 ps, outputs +42.7 ps at SS; hold SS +14.7 ps, TT +9.9 ps, FF +2.2 ps; shift: setup +6.243 ns at SS, hold as func (top-11 on ecovt-7: hold FF -8.0 ps on 2 endpoints, TT -0.25 ps) | top-12 (whole run on ecovt-8) |
| Top port skew and slew, sign-off | port skew at most 47.15 ps; clock slew at most 60 ps; slew at most 320 ps | port skew SS 44.8, TT 39.0, FF 39.4 ps (pclk 8.4 ps); clock slew 31.0 ps at TT; slew met, worst 318.3 ps at SS on u_dispatch.g_cmd[0].u_gate.u_icg_clone2/SE (top-11: 3 pins over at SS, worst 325.7 ps) | top-12 (ecovt-8) |
| Flat timing across the hierarchy, func | met | SS setup -49.4 ps on one endpoint (scan_in[3] into u_engine0's first chain flop's SI, through six hold buffers inside the engine; the engine view's input arc does not depend on the input slew) / hold +14.7 ps, FF setup +139.4 / hold -4.3 ps (-4.6 ps in all, u_engine1/evt_flow[0] into u_merge.g_engine[1].event_word[26]); inside the engines met: SS +56.2 / +19.7 ps, FF +399.9 / +3.3 ps; shift: setup met, hold as func (own-8 on ecovt-7: FF hold -14.7 ps, SS -8.9 ps) | `make check-flat` on ecovt-8 (top, route-13) and the engine of clean-5 (own-9) |
| Static IR drop, sign-off, at the workload's power | engine 0.4%, top 2.0% | engine VDD 0.355%, VSS 0.295% (pass); top VDD 1.65%, VSS 1.48% (pass) | signoff-14 (engine, clean-5), top-12 (top, ecovt-8) |
| Static IR drop, own check, at 1.25 x peak power | at most 3% | VDD 1.91% top, engines 1.00 to 1.15%; VSS 1.57% top, engines 0.96 to 1.12% | `make check-ir` on ecovt-8 (top, route-13) and the engine of clean-5 (own-9) |
| Power, sustained workload, TT | reported | engine 51.43 mW (the rule macros at 2.5 mW each; signoff-14); top 259.27 mW with its four engines (top-12); 167.1 mW over the own check's window | signoff-14 (engine), top-12 (top), `make check-ir` (own-9) |
| SLVT share of cells | at most 32% | 6.5% engine, 9.4% top, 7.3% chip (181,809 cells) | `make check-metrics` on ecovt-8 (top, route-13) and the engine of clean-5 (own-9) |
| Utilization | reported | engine 57.7%, top 62.8% (engines and SRAMs counted) | `make check-metrics` |
| Clock insertion delay and skew, SS | reported | engine 137.2 to 213.9 ps; top clk 320.8 to 461.9 ps (route-11: 306.9 to 473.5 ps), pclk 109.7 to 128.3 ps | `make check-metrics` on ecovt-8 (own-9) |
| Scan shift through every chain | passes | passes on the final netlists: 4 x 1,980 flops per engine (16 chains through the engines at the top), 2,414, 2,414, 2,414, 2,411 and 268 at the top, all 9,921 of the top's scan flops on chains | `make check-scan-top` on ecovt-8 (top, route-13) and the engine of clean-5 (own-9), `make check-scan-engine` on clean-5 (own-7) |
| Control outputs known after reset, four-state | none unknown | none unknown at the top (4 outputs) and the engine (4 outputs) | `make check-x` |

## Closed and open

Closed in this state:
- The specification (`doc/interface.rst`), the plan with its derived sizes, the proposed die outline and the
  RTL freeze (`doc/plan.rst`), and the review table (`doc/design_review.rst`).
- The RTL of every unit at full size, frozen at commit ea43428, the reference model and the self-checking
  testbench, with mutants and coverage above their bars. Coverage runs in CI.
- The rule-command faults: a clear now writes all 1,024 indexes, a write or a clear answers only once its
  last write has reached the macros, and a command whose request fell ends without an answer; each has a
  bench run that failed on the old RTL (rule_clear_stale, rule_write_core_reset, rule_apb_reset_clear).
- Scan: flops swapped after the floorplan, chains stitched by location after global placement and again in
  clock order once the tree is built (`flow/scripts/scan_reorder.tcl`); four chains in each engine on top
  ports, four core chains and one APB chain at the top, declared under `[[inserted]]` at both levels.
- The flow from synthesis to GDS at both levels, with a clock-tree stage and a global-route stage of the
  top's own (`flow/rxa_top/cts.tcl`, `flow/rxa_top/global_route.tcl`), provisional engine views from the
  engine's global route (`make engine-abstract-grt`) so that the top can start before the engine's detailed
  route ends, the engine's clock ECO stage on the routed database (`flow/scripts/eco_clock.tcl`), the top's
  threshold-flavour ECO stage (`flow/scripts/eco_vt.tcl`, tried on route-5 and on the engine, first used
  in the flow by route-6; with its capture-clock and slew phases since ecovt-8), a routing ECO stage that is not yet in the flow (`flow/scripts/eco.tcl`, run with
  `rxa_top_ECO_ROUTE=1`), `make signoff`, and the
  hand-off view targets (`doc/handoff.rst`), last run on clean-5 (engine, 10 views) and ecovt-8 (top, route-13,
  10 views).
- The engine: SIGNOFF PASS on the current RTL and constraints (signoff-14 on clean-5, recorded in
  `runs/signoff.csv`; earlier signoff-8 and signoff-12). No router violation, no deck violation, LVS clean,
  timing in func and shift, slew, port skew and IR drop met. Its hold at SS is +0.24 ps, on a scan input.
  Its own checks on clean-5 (own-7): scan shift passes on all four chains of 1,980 flops, the four-state
  reset check passes, and the target check passes 27 of 28 items on the placed and final databases, the
  start utilization being the listed miss.
- The top's timing and the rest of its sign-off but the layout items below: in top-12 (on ecovt-8) setup and
  hold pass in func and shift at SS, TT and FF, and slew, clock slew, port skew, IR drop, power, the SDC,
  exceptions, crossings, the function checks, placement, grid and the levels check pass (25 checks). Its
  own target check (30 of 30), scan shift, metrics and IR drop checks pass on it (own-9).
- The floorplan and scan target check holds the engine's start on its floorplan database, and runs on both
  levels' placed and final databases in `make signoff` (check-targets-engine, check-targets-top); it rejects
  a broken top (check-targets-top-fault). CI builds no placed top, so there it runs on the engine only.
  `make signoff` counts a failed own check as open only for the misses that `signoff/pending` names, with
  figures no worse (`tests/release/open_misses.py`, whose refusal of a worse and an unlisted miss CI checks).
- The project's own checks, each seen to fail on a broken input (`tests/cases/`): floorplan and scan targets,
  placement gate, scan shift simulation, four-state reset simulation, flat timing across the hierarchy,
  static IR drop from the bumps with the engine grids, and the level metrics (SLVT share, utilization, skew,
  insertion delay).

Open, each listed with its figure in `signoff/pending`:
- The top is not signed off. Its whole sign-off run on the current layout (top-12, on route-13 after the
  flavour ECO ecovt-8) ends SIGNOFF OPEN: setup, hold, slew, clocks, IR drop and the other checks pass, and
  four groups stay open, each item on its row: macros, routing, drc and lvs (below).
- The top was laid out on the engine's global-route LEF, whose obstructions start 1.08 um inside the
  engine's west edge on the six threshold layers and M1 to M6, where the routed engine's start 0.529 um
  inside; sign-off's macros check reads the 12 differences. A read-only probe of the top's final DEF
  (probe-margin) found wires or vias of 125 top nets in that band. Laying the top out on the routed
  engine's LEF needs a new top route (about 4 h 40 min on 12 threads). A trial that placed the top afresh
  on the routed engine's views, outside the build folder (grt-17t), read SS -290.2 ps and FF setup -104.5
  ps at global route, with 3,059 more cells than grt-16, so it was not routed.
- The top's route: twelve passes leave 23 violations (route-13: 17,631, 3,469, 2,498, 147, 48, 45, 44, 44,
  27, 27, 23, 23), all at engine edges: 12 at u_engine3's west edge, 6 at u_engine2's east edge, 5 at
  u_engine3's east edge. Sign-off reads them as rules/Metal_Spacing/M6 1 and rules/Short/M4 2, M5 2 and M6
  18 (M6 ends of nets against the engine's obstruction, and via stacks of nets that come down at an
  engine's east edge), with 2 shorts on V6 in its trace (VDD to net7308, VSS to net9231). The deck finds 4
  M6.AUX.3 and LVS 4 shorts at the same places. The global route drops nets that cross an engine on M7 to
  the lower layers just inside the engine's edge, through its obstruction; obstructing M6 over the margins
  (route-8) moved shorts rather than removing them, and an M7 strip inside the engines' edges cost 28 ps of
  setup at global route (`runs/index.rst`, The engine abstract's margins; Hold margins at global route, and
  more router passes).
- Flat timing across the top (own check, own-9): SS setup -49.4 ps on scan_in[3] into u_engine0's first
  chain flop's SI, through six hold buffers inside the engine (the engine view's input arc does not depend
  on the input slew, so the top's timing on the views meets it), and FF hold -4.3 ps (-4.6 ps in all) on
  u_engine1/evt_flow[0] into u_merge.g_engine[1].event_word[26], where the top's timing on the views reads
  +2.2 ps; met inside the engines.
- The engine's start utilization, 54.92% against 52% (check-targets-engine).
- Traffic outside the stated promise (the promise run's failing cases, below), and the drain of rounds at
  32 and 40 bytes against 5 x L + 128 cycles, which the specification now bounds by 10 x L + 128.
- The routing ECO stage (`flow/scripts/eco.tcl`: slew and hold repair on the routed database's own
  extraction, then the router on the changed nets in a session that the stage watches and restarts on
  DRT-1231) is not part of the flow; `rxa_top_ECO_ROUTE=1` on make's command line runs it. On route-9 it
  wrote no database in two runs. The first (ecoroute-4) was killed by the kernel for memory beside
  sign-off. In the second (ecoroute-5), run alone, each router pass over about 200 changed nets took 24 to
  32 minutes, and a pin without an access point at the start of its third pass sent it back to its first.
  It was stopped after 1 h 40 min (`runs/index.rst`, Sign-off on route-9 and the routing ECO). It has not
  been run on route-10, route-11 or route-13, whose hold and slew misses the flavour ECO now meets. The
  stage stays in the tree, outside the build and CI; it last ran at commit 4f25801.
- `make signoff` has run to its end as one command (make-signoff-1, 2 h 24 min), but on a built folder,
  not from an empty one. In clean-2, clean-3 and clean-4 every stage that it runs was run from an empty
  folder by its own make target; in clean-4 the top's tree stage and global route came from a trial of the
  committed scripts at the Makefile's thread count, put in place with their stamps written by make
  (`runs/index.rst`, Fourth rebuild). The top's route-13 was made by make from grt-16, and its ECO and
  final stage by make on f4184d2.

Known weaknesses:
- The stream rate holds only for the traffic that the specification now names (rounds of 64 flows, one
  packet length from 32 to 256 bytes, order shuffled inside windows of 24 places, 8 at 32 bytes). A packet's
  engine and lane are chosen at its first beat, so with each round of the 64 flows in a new random order
  the rate was 7.87 bytes per cycle and the last report came 1,309 cycles after the last beat (an earlier
  bench run); in random order that keeps each flow's packets 5 x L cycles apart, and with mixed lengths, the
  promise run misses (table above), and 512-byte packets fill the payload banks (5.422 bytes per cycle).
  `make bench-promise` fails on these cases and stays in as a listed miss.
- The drain bound below 48 bytes is 10 x L + 128 cycles, not 5 x L + 128: in rounds at 32 and 40 bytes a
  flow's next packet can arrive while its previous one is still being scanned, and 5 of 150 orders at 32
  bytes (worst 368 cycles, bound 288) and 4 of 150 at 40 bytes (worst 358, bound 328) drained later than
  5 x L + 128 (promise-sweep-1). The promise run checks 40 orders at each of these lengths and 20 at 48
  bytes; lengths between 32 and 48 bytes other than 40 have not been run, nor have orders beyond those
  seeds.
- The bench's twelve runs take about 57 s against the 40 s that its settings give (fn-1); the rule-command runs
  are the longest (rule_write_core_reset, 12.6 s). rule_clear_stale reads a sample of the 1,024 indexes on
  every lane, not all of them. In rule_apb_reset_clear the read after a clear that completed expects 0,
  which is also RULE_RDATA's reset value, so a read answered without being carried out would pass there.
- Four mutants survive (the dispatcher's first free context of a full lane, the merge's round-robin start, the
  engine 3 read-back clock edge, the flow table's start-state load). Each was traced at the ports on every
  edge of all nine runs without a difference; `runs/index.rst` gives the reasons.
- The detailed router is slow on this design: its first pass over the engine takes about 30 minutes on 10
  threads, the top's twelve passes took 4 h 42 min on 12 (route-13; seven took 3 h 58 min in route-6), and
  an incremental route after an ECO starts with a full pass. A router run on the top's routed database, for more passes, stopped with pins that had no
  access point (DRT-1231).
- At the top's global route, the first two repair rounds estimate the nets that they change from their
  placement, and the routes that follow read worse; the third and fourth rounds therefore use the global
  routes' own parasitics. The channel between the engine columns stays crowded (624 wire overflow before
  the repair in grt-11c and grt-12, its bottleneck on M4 where it meets the channel between the rows), and the
  requirements cap it at 12 um.
- The engine's Liberty views carry no slew limit on their inputs, and their arcs don't depend on the input
  slew, so neither the top's repair nor sign-off sees the slew at an engine input: at the top's global
  route (grt-7b), 18 of 812 engine inputs read over 320 ps at SS, worst 1,571.7 ps at
  u_engine0/pld_count[3]. Views that set the kit's 320 ps limit there were tried, and the top's global
  route stage could not then be brought through: the resizer's repair on the global routes stopped with
  RSZ-0074, and the four ways round it that were tried failed or left SS at -189.9 ps or worse
  (`runs/index.rst`, Top on the engine views read back through a SPEF). The flat check reads these paths.
- Sign-off times the engines by their Liberty views, and on route-5 it read the path from
  g_rule[1].index_q[1] into u_engine1 at -32.3 ps where the flat check, with the engine's netlist and
  parasitics, read -212.6 ps (740 ps on the top's long net into the engine pin and the engine's input
  buffer). The flat figure is the more detailed one.
- OpenSTA's pin properties slack_max and slack_min stopped the flavour ECO with a failed assertion on the
  top's route-5; the script searches paths instead.
- The top's flavour ECO meets hold on the two paths out of u_engine1 into u_merge.g_engine[1].event_word by
  an earlier capture clock: six buffers of the clk_regs tree above event_word[26], up to
  clkbuf_2_0_0_clk_regs, took the SLVT flavour (ecovt-8). That moves the clock of every register below
  them; each swap was kept only with the worst setup slack unchanged and no new hold miss in the flow's own
  timing at SS and FF. There the top's timing on the engine's views reads +2.2 ps at FF and flat timing
  -4.3 ps (own-9, a listed miss).
- `flow/scripts/global_route.tcl`, now the engine's only, still holds a branch for CUGR that no level takes;
  changing the script would rerun the engine's route.
- The top is laid out on the engine's views from its global route (`make engine-abstract-grt`), so that it
  can start while the engine routes. Those views give the engine's clock tree paths 15 to 29 ps more
  latency at SS than the routed engine's (clean-5), so the top's tree is balanced to an engine that is
  slightly late. The top's flavour ECO, its final stage, sign-off and the hand-off read the routed
  engine's views. The global-route LEF's obstructions start 1.08 um inside the engine's west edge, the
  routed engine's 0.529 um, so sign-off's macros check fails on the top (listed), and a read-only probe of
  the top's final DEF (probe-margin) found wires or vias of 125 top nets in that band; it did not check them
  against the engine's own shapes. Laying the top out on the routed engine's LEF needs a new top route.
- The top's tree builder balances the clock gates against the free registers by their means only, with 74
  delay buffers, and the tree stage's later repairs skew the two groups apart again: on cts-15, 38 of the
  52 setup misses at global route launch on the register tree from u_bank1.u_feeder.step_ctx and capture
  behind u_bank1's context gates, with up to 142 ps of skew (`runs/index.rst`, The rebuild on the RTL of
  ea43428). A trial of the tree stage with the builder's macro clustering at 20 gates within 50 um
  (cts-15t, outside the build) and the committed global route on it (grt-15t) read SS -7.1 ps (TNS -7.6
  ps) against grt-14's -33.8 ps (-658.1 ps), with hold met and 612 fewer cells. The tree stage now uses
  that clustering, and route-13 is routed on it.
- Four engine inputs read 328 to 1,260 ps of slew at the top's global route (grt-14), on nets routed round
  the column channel that the placement estimate read at 126 to 139 ps.
- The target check's walk over routed wires (signal layers, keep-out metal) has run only on the engine's
  final database; its broken top is a placed database, so the routed-wire branch has not been seen to
  fail.
- The engine sized after the scan swap failed its sign-off on static IR drop at clock buffers near
  x = 61.6 um; the cause was not traced.
- The SRAMs are clocked about 100 ps after the flops that drive them, in both levels.
- OpenROAD reads a stage's script as it runs, so editing a script during a run breaks that run; one full
  engine route was lost that way. The build's stamps decide by content, but make still compares their
  dates, so a stamp rewritten with its old content must keep its old date.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off's lock, design, testbench, coverage and
mutant checks at both levels, the engine through global and detailed placement with its placement gate, the
floorplan and scan target check, the early sign-off of both levels, the bump map against its generator, and
the four-state reset and engine scan shift simulations with their broken inputs. It took 22 minutes in a fresh
clone with an empty HOME on this machine, against an aim of 20, of which the mutants take 7.

Stages rebuild from committed files and rerun when the content of their inputs changes:

    make engine-place        # synthesis, floorplan, macros, pins, grid, global and detailed placement
    make engine-final        # clock tree, global and detailed route, extraction, GDS and picture
    make engine-abstract     # LEF and Liberty of the routed engine, one corner a session
    make engine-abstract-grt # the same views from the engine after global route, for an early top
    make top-final           # the top on the engine's abstract, to GDS
    make signoff             # both levels from their sources, the sign-off of each, every own check
    make handoff             # GDS, LEF, Liberty, netlist, SPEF and SDC of each level (doc/handoff.rst)
    make bench-promise       # rate and drain of the promise run, 109 cases (5 fail, listed), about 7 minutes
    make check-targets-engine check-targets-top check-targets-top-fault
    make check-flat check-ir check-metrics check-scan-engine check-scan-top check-x
    make ci                  # what CI runs

The own checks on final databases (flat timing, IR drop, metrics, scan on the final netlists) run in
`make signoff` and by hand, not in CI, because they need both levels routed.

Build outputs go under `build/`, which is not committed.

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off and is configured in
  `signoff/`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog and KLayout,
  as installed on the machine.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbench, reference model, RAM models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level, the bump map and its generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, plan, review table |
| `runs/` | run table and records, layout pictures |
| `tests/cases/` | deliberate bad inputs for the project's own checks |
