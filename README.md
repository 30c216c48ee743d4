# Niaouli-RXA

Niaouli-RXA is the regex scanning accelerator of a network processor, built in ASAP7 for 1.06 GHz. Packets
arrive on a 64-bit AXI4-Stream, each flow is scanned byte by byte with a hashed-transition automaton, and rule
hits leave as reports on a valid/ready bus. The block is a top level with four copies of one hardened engine
partition of two lanes each, 40 SRAM macros in all, and scans 8 bytes per cycle. Rules load through an APB
slave on its own clock.

![Routed top level (route-14 after the flavour ECO ecovt-9a, RTL ea43428, twelve routing passes, 28 violations left): signal wiring over the four engines in the north and the band in the south; the PLL keep-out is the empty south-west corner](runs/route_top.png)

**Status: neither level is signed off on the current flow. The engine passed sign-off on its previous
layout (signoff-14, clean-5); the top's last whole sign-off (top-12, SIGNOFF OPEN) is on a layout that
breaks M3.S.1 and is superseded.**
The RTL is frozen at commit ea43428, which mends three rule-command faults in the top's rule loader (see
`doc/plan.rst`, RTL freeze); the engine's RTL is unchanged. The shift constraints leave test_mode free, so
that sign-off times the registers behind clock gates in shift.

- **M3 spacing in the band inside the engines' edges.** The layout of 30d4e53 (route-13, signed off as
  top-12) breaks M3.S.1 (18 nm) at (37.929, 102.948), (37.929, 164.115) and (216.057, 125.492) um, 0.47
  to 0.49 um inside the west edges of u_engine2 and u_engine3. The routed engine had wires in that band,
  and the global-route LEF on which the top is laid out showed none there (its obstruction started at
  1.08 um, the routed one at 0.529 um). top-12's drc, which reads a sample of windows on a die this size
  (294 of 1,470), named no M3.S.1 there. That layout was not rebuilt, so the project's own spacing check
  has not been run on it.
  - The engine now keeps its own routing out of its west, east and north margins (obstructions on M1 to
    M6 from its die's edge to its core's, left out of its LEF), so its routed LEF equals its global-route
    LEF and the top may route through the margins, where the engine has no metal (`doc/plan.rst`,
    Engine).
  - `make check-spacing` measures M3.S.1 over each level's whole GDS, flat, between edges of any length,
    line ends included; it rejects a written case with three bad gaps (`make check-spacing-fault`, in CI).
    Sign-off's drc samples windows, so this check stands in for M3.S.1 (a 'tool:' row in
    `signoff/pending`).
  - Results of this session's rebuild: the engine (clean-6) and the top (route-14 after ecovt-9a) pass
    check-spacing, with no gap under 18 nm among 465,253 and 3,999,512 merged M3 shapes. The top's
    sign-off macros check on route-14 passes every item (top14-layout, --only); only its old pending row
    failed, as a row under which nothing fails, and it is removed.
- **Engine: not signed off on the current flow.** clean-6, the engine from an empty build folder with the
  margin obstructions, routed to no violations in five passes. Its whole sign-off run signoff-15
  (--record) ended SIGNOFF FAIL, 26 passed: slew at FF, 12 load pins of one net of 110 loads at up to
  327.2 ps against 320 (319.96 ps at SS). Setup SS +27.8 ps and hold SS +0.056 ps; drc, lvs, IR drop and
  the rest passed. The engine's clock ECO now also swaps the flavour of a slew pin's driver at SS and FF;
  on that net's driver it leaves 10 pins at 324.3 ps at FF (signoff-16, a whole run with --record: 26 passed, electrical failed on those pins alone;
  with their pending rows the electrical group reads OPEN, engine16-el). The
  routing ECO (`flow/scripts/eco.tcl`) was tried: it put one buffer on the net, and its router passed
  twice over the whole engine and then, 2 h 15 min in, named a pin without an access point (DRT-1231),
  which sent it back to its first pass. It was stopped and is not part of the flow. The engine's previous
  layout, clean-5, passed all 27 checks (signoff-14).
- **Top: not signed off on the current layout.** route-14 (12 threads, 2 h 45 min) routed the top on
  clean-6's global-route views to 28 violations in twelve passes (route-13: 23). Its flavour ECO and final
  stage (ecovt-9a, on the routed engine's views) read SS +7.7 / +10.3 ps and FF +118.9 / +3.9 ps. No
  whole sign-off has been run on route-14; partial runs (--only) on it:
  - slack passes all 42 items (setup and hold at every corner, func and shift) (top14-timing);
  - macros passes every item (top14-layout);
  - drc with --seed 17, whose windows cover the first of the three M3.S.1 places of route-13, names no
    M3.S.1; it reads 2 M6.AUX.3 at u_engine2's east edge (top14-drc17, listed);
  - routing: M6 spacing 2, shorts M3 1, M4 2, M5 2, M6 21, and 3 shorts in its trace (listed);
  - lvs: 2 shorts (listed);
  - electrical: slew fails on one pin at every corner and mode, 354.0 ps at SS at
    u_dispatch.g_cmd[0].u_gate.u_icg_clone2/SE, whose driver has no faster flavour left (listed).
  Own checks on it (own-10): target check 30 of 30, metrics, scan shift and IR drop (VDD 1.91%, VSS
  1.57%) pass; flat timing fails SS setup by
  49.4 ps on scan_in[3] into u_engine0 and FF hold by 1.8 ps on the u_engine1 path (listed). top-12's
  whole sign-off on route-13 (ecovt-8) read IR drop VDD 1.65% and VSS 1.48% and power 259.27 mW; the rows
  below that name top-12 are from that layout.
  Its die is 419.04 x 349.92 um (`doc/plan.rst`). The hand-off views (`doc/handoff.rst`) have not been
  written on clean-6 or route-14.

Figures: the rows marked clean-6, signoff-15, signoff-16, grt-18, route-14, ecovt-9a, top14-layout and spacing-1
come from this commit's flow (the engine's stages of f261f4d up to its clock ECO, whose slew phase
signoff-16 and ecovt-9a include). The other engine rows come from clean-5 and signoff-14 (the engine stages
of a8c1b97), and the other top rows from route-13 (Makefile of 26a23d5), ecovt-8 (Makefile of f4184d2),
top-12 and own-9, on the layout that breaks M3.S.1. The function rows (bench, coverage, mutants) come from
the RTL of ea43428 and the bench of commit 97ad34a, and the promise rows from the same RTL and the bench
whose promise run checks the short-length bound (promise-sweep-1, promise-3). The engine starts at 54.92%
utilization against the 52% target, a listed miss: a rebuild with the core sized after the scan swap
failed the engine's sign-off (see `doc/plan.rst`, Engine).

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
| Engine detailed route | no violation | none after 5 passes (clean-6: 11,915, 1,866, 1,162, 29, 0), with the side and north margins kept free; deck and LVS pass (signoff-15); before: none after 7 passes | clean-6, signoff-15; route-5, signoff-8, clean-4, signoff-12, clean-5, signoff-14 |
| Top detailed route | no violation | 28 after twelve passes (route-14: 17,699, 3,428, 2,483, 192, 67, 35, 34, 34, 28, 28, 28, 28): M6 spacing 2, shorts M3 1, M4 2, M5 2, M6 21 in the router's count; not yet read by sign-off. route-13 (the layout of top-12) left 23, all at engine edges, which sign-off read as rules/Metal_Spacing/M6 1 and rules/Short/M4 2, M5 2, M6 18, and 2 shorts on V6 in its trace | route-14; route-13, top-12 |
| Top DRC and LVS, sign-off | no deck error beyond a stock block's; LVS clean | route-13 (top-12): 4 M6.AUX.3 at (202.47, 194.11), (202.47, 194.14), (380.60, 210.11) um and one more, at u_engine2's and u_engine3's east edges, in the 294 of 1,470 windows that the deck ran on; LVS 4 shorts where the router left violations. Not yet run on route-14 | top-12 (ecovt-8) |
| M3 spacing over the whole die, own check (M3.S.1, 18 nm, edges of any length) | no gap under 18 nm | engine: none among 465,253 merged shapes; top: none among 3,999,512. The layout of top-12 (route-13) breaks it at (37.929, 102.948), (37.929, 164.115) and (216.057, 125.492) um, inside the engines' west edges; that layout was not rebuilt and the check was not run on it | `make check-spacing` on clean-6 and ecovt-9a (spacing-1) |
| Top setup / hold, final stage, func | met | SS +7.7 / +10.3 ps, FF +118.9 / +3.9 ps after the flavour ECO (136 tries, 105 swaps), on the engine views before the engine's routing ECO; one pin over the slew limit at SS (354.1 ps). ecovt-8 on route-13: SS +5.1 / +14.7 ps, FF +160.4 / +2.2 ps | ecovt-9a (route-14); ecovt-8 (route-13) |
| Top setup / hold at global route, func | met | SS -13.0 ps on 1 endpoint / +19.5 ps, FF +131.1 / +6.0 ps, 502 wire overflows before the repair (grt-16: SS -7.1 ps) | grt-18 (top) |
| Engine setup / hold, sign-off, func | met | clean-6: SS +27.8 / +0.056 ps (signoff-15 and signoff-16). clean-5: SS +27.6 / +0.24 ps, TT +117.6 / +6.2 ps, FF +168.3 / +3.3 ps; shift met with test_mode free (setup SS +7.420 ns, hold as func) | signoff-15 (clean-6); signoff-14 (clean-5); the same func figures in signoff-8 and signoff-12 |
| Engine port skew, sign-off | at most 47.15 ps (5% of the period) | SS 36.2 ps, TT 37.0 ps, FF 38.7 ps (47.6 ps at SS before the ECO in signoff-8) | signoff-14 (clean-5) |
| Engine slew, sign-off | at most 320 ps | clean-6: 12 load pins of one net over at FF, worst 327.2 ps (319.96 ps at SS), so signoff-15 failed electrical; after the clock ECO's slew swap 10 pins at 324.3 ps (signoff-16, listed). clean-5: met | signoff-16, signoff-15 (clean-6); signoff-14 (clean-5) |
| Top setup / hold, sign-off, func | met | setup SS +3.5 ps (scan_in[3] into u_engine0), TT +119.2 ps, FF +173.7 ps, outputs +42.7 ps at SS; hold SS +14.7 ps, TT +9.9 ps, FF +2.2 ps; shift: setup +6.243 ns at SS, hold as func (top-11 on ecovt-7: hold FF -8.0 ps on 2 endpoints, TT -0.25 ps) | top-12 (whole run on ecovt-8) |
| Top port skew and slew, sign-off | port skew at most 47.15 ps; clock slew at most 60 ps; slew at most 320 ps | port skew SS 44.8, TT 39.0, FF 39.4 ps (pclk 8.4 ps); clock slew 31.0 ps at TT; slew met, worst 318.3 ps at SS on u_dispatch.g_cmd[0].u_gate.u_icg_clone2/SE (top-11: 3 pins over at SS, worst 325.7 ps) | top-12 (ecovt-8) |
| Flat timing across the hierarchy, func | met | route-14: SS setup -49.4 ps on one endpoint (scan_in[3] into u_engine0's first chain flop's SI, through six hold buffers inside the engine; the engine view's input arc does not depend on the input slew) / hold +9.1 ps, FF setup +139.4 / hold -1.8 ps (-2.1 ps in all, u_engine1/evt_flow[0] into u_merge.g_engine[1].event_word[26]); inside the engines met: SS +56.9 / +20.1 ps, FF +403.6 / +2.6 ps; shift: setup met, hold as func (own-9 on route-13: FF hold -4.3 ps) | `make check-flat` on ecovt-9a (route-14) and clean-6 (own-10) |
| Static IR drop, sign-off, at the workload's power | engine 0.4%, top 2.0% | engine VDD 0.355%, VSS 0.295% (pass); top VDD 1.65%, VSS 1.48% (pass) | signoff-14 (engine, clean-5), top-12 (top, ecovt-8) |
| Static IR drop, own check, at 1.25 x peak power | at most 3% | VDD 1.91% top, engines 1.00 to 1.15%; VSS 1.57% top, engines 0.96 to 1.07% (167.1 mW over the window) | `make check-ir` on ecovt-9a and clean-6 (own-10) |
| Power, sustained workload, TT | reported | engine 51.43 mW (the rule macros at 2.5 mW each; signoff-14); top 259.27 mW with its four engines (top-12); 167.1 mW over the own check's window | signoff-14 (engine), top-12 (top), `make check-ir` (own-9) |
| SLVT share of cells | at most 32% | 6.5% engine, 9.4% top, 7.4% chip (181,584 cells) | `make check-metrics` on ecovt-9a and clean-6 (own-10) |
| Utilization | reported | engine 57.7%, top 62.8% (engines and SRAMs counted) | `make check-metrics` |
| Clock insertion delay and skew, SS | reported | engine 137.2 to 213.9 ps; top clk 320.8 to 461.9 ps (route-11: 306.9 to 473.5 ps), pclk 109.7 to 128.3 ps | `make check-metrics` on ecovt-9a and clean-6 (own-10); the same figures on ecovt-8 (own-9) |
| Scan shift through every chain | passes | passes on the final netlists: 4 x 1,980 flops per engine (16 chains through the engines at the top), 2,414, 2,414, 2,414, 2,411 and 268 at the top, all 9,921 of the top's scan flops on chains | `make check-scan-top` on ecovt-9a and clean-6 (own-10), `make check-scan-engine` on clean-6 |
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
- The engine's previous layout: SIGNOFF PASS (signoff-14 on clean-5; earlier signoff-8 and signoff-12). No
  router violation, no deck violation, LVS clean, timing in func and shift, slew, port skew and IR drop
  met. Its own checks on clean-5 (own-7) passed but the listed start utilization. The current flow's engine
  (clean-6 with the clock ECO's slew phase) is not signed off (Open, below).
- The engine's routed LEF equals the global-route LEF on which the top is laid out (clean-6), and the top's
  sign-off macros check passes every item on route-14 (top14-layout, --only macros).
- M3.S.1 over the whole die of both levels (`make check-spacing`): no gap under 18 nm on clean-6 and on
  ecovt-9a (spacing-1).
- On the superseded layout route-13 (top-12, on ecovt-8), the top's timing and the rest of its sign-off but its layout items: setup and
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
  static IR drop from the bumps with the engine grids, the level metrics (SLVT share, utilization, skew,
  insertion delay) and M3 spacing over the whole die.

Open, each listed with its figure in `signoff/pending`:
- The engine on the current flow: slew at FF on one net of 110 loads (signoff-15 on clean-6: 12 pins,
  worst 327.2 ps; after the clock ECO's flavour swap of its driver, signoff-16: 10 pins at 324.3 ps, each
  mode on its row). A fix needs a stronger or split driver, so a wire change: the routing ECO
  could not finish on the engine (above), and a repair with a slew margin before routing would lay both
  levels out again.
- The top on route-14 has had no whole sign-off (the groups run are in the status above). Open on it, each
  on its row: slew on one pin (354.0 ps at SS), the router's 28 violations (read by sign-off as M6 spacing
  2 and shorts M3 1, M4 2, M5 2, M6 21, with 3 shorts in its trace), 2 M6.AUX.3 in the deck's windows and 2
  LVS shorts, all where the router left violations at u_engine2's and u_engine3's edges and below
  u_engine2's south-east corner.
- M3.S.1 in sign-off: its drc reads a sample of windows on a large die, so the project's spacing check
  stands in for M3.S.1 over the whole die ('tool:' row check-spacing:sign-off-drc).
- The top's last whole sign-off (top-12, on route-13 after ecovt-8) ended SIGNOFF OPEN with macros, routing,
  drc and lvs open, on a layout that breaks M3.S.1 at three places (above).
- On the superseded route-13, the top's route: twelve passes left 23 violations ( 17,631, 3,469, 2,498, 147, 48, 45, 44, 44,
  27, 27, 23, 23), all at engine edges: 12 at u_engine3's west edge, 6 at u_engine2's east edge, 5 at
  u_engine3's east edge. Sign-off reads them as rules/Metal_Spacing/M6 1 and rules/Short/M4 2, M5 2 and M6
  18 (M6 ends of nets against the engine's obstruction, and via stacks of nets that come down at an
  engine's east edge), with 2 shorts on V6 in its trace (VDD to net7308, VSS to net9231). The deck finds 4
  M6.AUX.3 and LVS 4 shorts at the same places. The global route drops nets that cross an engine on M7 to
  the lower layers just inside the engine's edge, through its obstruction; obstructing M6 over the margins
  (route-8) moved shorts rather than removing them, and an M7 strip inside the engines' edges cost 28 ps of
  setup at global route (`runs/index.rst`, The engine abstract's margins; Hold margins at global route, and
  more router passes).
- Flat timing across the top (own check, own-10, on route-14): SS setup -49.4 ps on scan_in[3] into
  u_engine0's first chain flop's SI, through six hold buffers inside the engine (the engine view's input
  arc does not depend on the input slew, so the top's timing on the views meets it), and FF hold -1.8 ps
  (-2.1 ps in all) on u_engine1/evt_flow[0] into u_merge.g_engine[1].event_word[26], where the top's timing
  on the views reads +3.9 ps; met inside the engines.
- The engine's start utilization, 54.92% against 52% (check-targets-engine).
- Traffic outside the stated promise (the promise run's failing cases, below), and the drain of rounds at
  32 and 40 bytes against 5 x L + 128 cycles, which the specification now bounds by 10 x L + 128.
- At the top, the routing ECO stage (`flow/scripts/eco.tcl`: slew and hold repair on the routed database's own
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
- `make check-spacing` measures M3.S.1 alone. Spacing on the other metals and the kit's line-end and
  corner rules (31 nm end to end, 20 nm corner to corner in the technology LEF) are judged only by
  sign-off's drc, in its sample of windows (294 of 1,470 at the top).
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
the four-state reset and engine scan shift simulations with their broken inputs, and the M3 spacing check's
broken case. It took 22 minutes in a fresh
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
    make check-spacing check-spacing-fault   # M3.S.1 over each level's whole GDS, and its broken case
    make check-flat check-ir check-metrics check-scan-engine check-scan-top check-x
    make ci                  # what CI runs

The own checks on final databases (flat timing, IR drop, metrics, scan on the final netlists) run in
`make signoff` and by hand, not in CI, because they need both levels routed.

Build outputs go under `build/`, which is not committed.

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off and is configured in
  `signoff/`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog and KLayout,
  as installed on the machine. The M3 spacing check runs in a Python with KLayout's module
  (`$PYTHON_EXE`, else /opt/eda/bin/python3).
- Sign-off's drc reads a sample of windows on a die of over 36 windows of 10 um, so M3.S.1 over the whole
  die is judged by the project's spacing check (the 'tool:' row in `signoff/pending`).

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
