# Niaouli-RXA

Niaouli-RXA is the regex scanning accelerator of a network processor, built in ASAP7 for 1.06 GHz. Packets
arrive on a 64-bit AXI4-Stream, each flow is scanned byte by byte with a hashed-transition automaton, and rule
hits leave as reports on a valid/ready bus. The block is a top level with four copies of one hardened engine
partition of two lanes each, 40 SRAM macros in all, and scans 8 bytes per cycle. Rules load through an APB
slave on its own clock.

![Routed top level (route-10 after the flavour ECO ecovt-5, seven routing passes, 81 violations left): signal wiring over the four engines in the north and the band in the south; the PLL keep-out is the empty south-west corner](runs/route_top.png)

**Status: the engine is signed off, the top is not.** Both levels have been taken through scan insertion,
clock tree, global and detailed route, extraction and GDS, and both have had whole sign-off runs. The
figures below come from the fourth rebuild from an empty build folder (clean-4), by the Makefile of
commit a8c1b97, unless a row names an older run.

- **Engine: SIGNOFF PASS.** Routed to no violations and with one leaf driver of its clock tree swapped by
  the clock ECO stage, it passes all 27 checks, timing, slew, port skew, IR drop, DRC and LVS among them.
  Rebuilt four times from an empty build folder (clean-1 to clean-4), it repeated every stage to the
  figure and passed again each time (signoff-9 to signoff-12).
- **Top: not signed off** (top-8 on route-10 and the flavour ECO ecovt-5: 23 checks passed, five open, and
  the clocks group failed only on its pending row, which no longer had a miss under it and has been
  removed). Its die is 419.04 x 349.92 um (`doc/plan.rst`).
  - Setup is met at every corner, outputs included (SS +2.9 ps); hold is met at SS and misses by 1.5 ps
    at TT and 7.8 ps at FF, on input ports into the ingress registers.
  - Clock slew, port skew, IR drop, power, the layout groups and the levels check pass.
  - Open: 80 router violations, 6 deck errors and 3 LVS shorts, in the engines' edge margins and at one
    spot at the column channel's south mouth; 8 pins over the 320 ps slew limit at SS.
  - Against top-7 (route-9), the tree stage's bounds on far clock nets and a wider hold margin behind the
    engine outputs in global route took hold from -28.5 / -26.8 ps (SS / FF) to +11.2 / -7.8 ps, output
    setup from -4.4 ps to met, and clock slew from 96.4 ps to 51.1 ps; the router's violations went from
    46 to 80.

Since those figures, the top's global route gives the registers behind the stream inputs and the engines'
clock pins a hold margin (commit 08791f2; grt-12 on cts-11c: SS +3.6 / +19.0 ps, FF +165.9 / +6.0 ps), and
the top's router may take up to 13 passes. A top routed that way is not yet signed off; until it is, the
top's figures here are top-8's (`runs/index.rst`, Hold margins at global route, and more router passes).

The RTL is that of commit 7b2f93c (frozen, see `doc/plan.rst`) and the testbench that of commit 34a02bf.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput, `workload` | at least 8 bytes per cycle | 8.000 | bench on RTL; sign-off's bench |
| Last report after the last beat, `workload` | at most 448 cycles | 338 | bench on RTL |
| Testbench runs | all pass | 9 of 9 (13 of 13 items at the top, 12 of 12 at the engine) | `signoff run` (signoff-1 of the top, signoff-8 of the engine) |
| Line and branch coverage | at least 90% | 98.9% and 98.4% | `signoff --only coverage`, in CI |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants`; passed in signoff-1 |
| Engine cells at first synthesis | about 25,000 | 29,210 | synth-1 |
| Top cells at first synthesis (engines apart) | about 14,000 | 43,657 | synth-1 |
| Top cells, buffers and ties aside (size bar) | at most 42,000 | 41,271 | signoff-1 (top) |
| Engine core, aspect 0.71, 52% start | about 165 x 118 um | 164.0 x 116.6 um | place-2 |
| Top die, about 1.2:1 | about 385 x 320 um in the plan's first sum | 419.0 x 349.9 um (1.198:1), grown from 384.5 x 320.8 um because the band could not be routed (`doc/plan.rst`, Top) | place-2 (top) |
| Channels between engines | at most 12 um | 10.8 um between the rows; 11.988 um between the columns (10.8 um up to top-6) | place-3 (top), grt-10 |
| Engine detailed route | no violation | none after 7 passes; 0 deck violations, LVS clean | route-5, signoff-8 (engine); repeated by clean-4 and signoff-12 |
| Top detailed route | no violation | 81 after seven passes (route-10: 18,006, 3,521, 2,643, 208, 120, 92, 81; route-9: 52), 80 as sign-off reads them: 66 in the engines' edge margins (50 in u_engine3's west margin), shorts against the engine on via stacks of nets that cross an engine and come down at its edge, and 15 at (204.0, 98.9) um at the column channel's south mouth | route-10, top-8 |
| Top DRC and LVS, sign-off | no deck error beyond a stock block's; LVS clean | 2 M5.S.2, 2 M6.S.2 and 2 V6.S.1-2-3 at (204.0, 99.0) um, in the 294 of 1,470 windows that the deck ran on (top-7: 2 M4.S.1 and 2 M6.AUX.3); LVS 3 shorts where the router left violations (top-7: 2) | top-8 (ecovt-5) |
| Top setup / hold, final stage, func | met | SS +7.2 / +16.1 ps, FF +152.4 / -6.8 ps (14 endpoints, -17.4 ps in all, ingress registers behind input ports the worst), on the flow's own extraction after the flavour ECO (from -65.6 ps of setup); route-9's miss behind u_engine1/evt_flow[6] is gone (ecovt-4: SS +2.1 / -28.5 ps, FF +151.8 / -26.8 ps) | ecovt-5 (top, route-10) |
| Top setup / hold at global route, func | met | SS +3.6 / +19.0 ps, FF +165.9 / +5.5 ps, no endpoint missed (as committed before GATE_SPAN, grt-11: SS -35.5 ps on 6 endpoints; grt-10: SS -55.5 ps) | grt-11c (top) |
| Engine setup / hold, sign-off, func | met | SS +27.6 / +0.24 ps, TT +117.6 / +6.2 ps, FF +168.3 / +3.3 ps; shift met too | signoff-8 (engine, eco-1) |
| Engine port skew, sign-off | at most 47.15 ps (5% of the period) | SS 36.2 ps, TT 37.0 ps, FF 38.7 ps (47.6 ps at SS before the ECO) | signoff-8 (engine, eco-1) |
| Top setup / hold, sign-off, func | met | setup met at every corner, outputs included (SS +7.2 ps on registers, +2.9 ps on outputs); hold SS +11.2 ps, TT -1.5 ps (1 endpoint), FF -7.8 ps (31, -33.4 ps in all, s_axis_tuser[15] into u_ingress.skid_user[15]); shift as func (top-7 on route-9: output setup SS -4.4 ps, hold SS -28.5 / FF -26.8 ps) | top-8 (whole run on ecovt-5) |
| Top port skew and slew, sign-off | port skew at most 47.15 ps; clock slew at most 60 ps; slew at most 320 ps | port skew SS 36.4, TT 30.3, FF 26.8 ps; clock slew 51.1 ps at TT (top-7: 96.4 ps); slew 8 pins over at SS, worst 372.6 ps at _43851_/A, 3 at TT, 3 at FF (top-7: 6, 2 and 1) | top-8 (ecovt-5), top-8-clocks |
| Flat timing across the hierarchy, func | met | SS setup -2.7 ps (u_engine1's event queue to scan_out[6]) / hold +10.4 ps, FF setup +151.9 / hold -8.5 ps (-172.8 ps in all, g_rule[2].lane_q into u_engine2); inside the engines met: SS +56.2 / +19.7 ps, FF +399.9 / +3.3 ps; shift: setup met, FF hold -8.5 ps (own-4 on route-9: SS -152.9 / -41.5 ps, FF +103.6 / -33.8 ps) | `make check-flat` on ecovt-5 (top, route-10) and the engine of clean-4 (own-5) |
| Static IR drop, sign-off, at the workload's power | engine 0.4%, top 2.0% | engine VDD 0.355%, VSS 0.295%; top VDD 1.66%, VSS 1.59% (both pass) | signoff-12 (engine), top-8 (top, route-10) |
| Static IR drop, own check, at 1.25 x peak power | at most 3% | VDD 1.91% top, engines 1.00 to 1.15%; VSS 1.77% top, engines 0.96 to 1.12% | `make check-ir` on ecovt-5 (top, route-10) and the engine of clean-4 (own-5) |
| Power, sustained workload, TT | reported | engine 51.49 mW (the rule macros at 2.5 mW each); top 260.00 mW with its four engines (top-8; 260.06 mW in top-7); 167.4 mW over the own check's window | signoff-12 (engine), top-8 (top), `make check-ir` |
| SLVT share of cells | at most 32% | 6.5% engine, 10.2% top, 7.6% chip (181,950 cells) | `make check-metrics` on ecovt-5 (top, route-10) and the engine of clean-4 (own-5) |
| Utilization | reported | engine 57.7%, top 62.8% (engines and SRAMs counted) | `make check-metrics` |
| Clock insertion delay and skew, SS | reported | engine 137.2 to 213.9 ps; top clk 306.9 to 473.5 ps (route-9: 316.1 to 473.7 ps), pclk 110.3 to 128.6 ps | `make check-metrics` on ecovt-5 (own-5) |
| Scan shift through every chain | passes | passes on the final netlists: 4 x 1,980 flops per engine (16 chains through the engines at the top), 2,410, 2,410, 2,410, 2,409 and 268 at the top | `make check-scan-top` on ecovt-5 (top, route-10) and the engine of clean-4, `make check-scan-engine` on clean-4 (own-5) |
| Control outputs known after reset, four-state | none unknown | none unknown at the top (4 outputs) and the engine (4 outputs) | `make check-x` |

## Closed and open

Closed in this state:
- The specification (`doc/interface.rst`), the plan with its derived sizes, the proposed die outline and the
  RTL freeze (`doc/plan.rst`), and the review table (`doc/design_review.rst`).
- The RTL of every unit at full size, frozen at commit 7b2f93c, the reference model and the self-checking
  testbench, with mutants and coverage above their bars. Coverage runs in CI.
- Scan: flops swapped after the floorplan, chains stitched by location after global placement and again in
  clock order once the tree is built (`flow/scripts/scan_reorder.tcl`); four chains in each engine on top
  ports, four core chains and one APB chain at the top, declared under `[[inserted]]` at both levels.
- The flow from synthesis to GDS at both levels, with a clock-tree stage and a global-route stage of the
  top's own (`flow/rxa_top/cts.tcl`, `flow/rxa_top/global_route.tcl`), provisional engine views from the
  engine's global route (`make engine-abstract-grt`) so that the top can start before the engine's detailed
  route ends, the engine's clock ECO stage on the routed database (`flow/scripts/eco_clock.tcl`), the top's
  threshold-flavour ECO stage (`flow/scripts/eco_vt.tcl`, tried on route-5 and on the engine, first used
  in the flow by route-6), a routing ECO stage that is not yet in the flow (`flow/scripts/eco.tcl`, run with
  `rxa_top_ECO_ROUTE=1`), `make signoff`, and the
  hand-off view targets (`doc/handoff.rst`), last run on clean-3 (engine, 10 views) and ecovt-5 (top, route-10).
- The engine: SIGNOFF PASS (signoff-8, on route-5 with the clock ECO eco-1; signoff-12 on clean-4, recorded
  in `runs/signoff.csv`). No router violation, no deck violation, LVS clean, timing, slew, port skew and IR
  drop met. Its hold at SS is +0.24 ps, on a scan input.
- The project's own checks, each seen to fail on a broken input (`tests/cases/`): floorplan and scan targets,
  placement gate, scan shift simulation, four-state reset simulation, flat timing across the hierarchy,
  static IR drop from the bumps with the engine grids, and the level metrics (SLVT share, utilization, skew,
  insertion delay).

Open, each listed with its figure in `signoff/pending`:
- The top's route: seven passes leave 81 violations (route-10; route-9 left 52, route-8 65), 80 as
  sign-off reads them. 66 lie in the engines' edge margins, where the engine abstract leaves 1.08 um
  free of obstruction: nets that cross an engine over M7 come down there, and their via stacks short
  against the engine's obstruction. 15 lie at one spot at the column channel's south mouth, (204.0, 98.9)
  um. Obstructing M6 over the margins (route-8) moved shorts rather than removing them; obstructing every
  layer there tripled the first global route's overflow (`runs/index.rst`, The engine abstract's margins;
  Fourth rebuild). LVS finds 3 shorts and the deck 6 spacing errors where the router left violations.
- The top's timing at sign-off (top-8): hold -1.5 ps at TT and -7.8 ps at FF (31 endpoints), on input
  ports into the ingress registers, s_axis_tuser[15] into u_ingress.skid_user[15] the worst; 8 pins over
  the 320 ps slew limit at SS.
- Flat timing across the top (own check on ecovt-5): SS setup -2.7 ps on u_engine1's event queue to
  scan_out[6], FF hold -8.5 ps on g_rule[2].lane_q into u_engine2; met inside the engines. The engine
  views leave out the 5% OCV of the engine's own paths (7 to 10 ps).
- The routing ECO stage (`flow/scripts/eco.tcl`: slew and hold repair on the routed database's own
  extraction, then the router on the changed nets in a session that the stage watches and restarts on
  DRT-1231) is not part of the flow; `rxa_top_ECO_ROUTE=1` on make's command line runs it. On route-9 it
  wrote no database in two runs. The first (ecoroute-4) was killed by the kernel for memory beside
  sign-off. In the second (ecoroute-5), run alone, each router pass over about 200 changed nets took 24 to
  32 minutes, and a pin without an access point at the start of its third pass sent it back to its first.
  It was stopped after 1 h 40 min (`runs/index.rst`, Sign-off on route-9 and the routing ECO). It has not
  been run on route-10.
- `make signoff` has run to its end as one command (make-signoff-1, 2 h 24 min), but on a built folder,
  not from an empty one. In clean-2, clean-3 and clean-4 every stage that it runs was run from an empty
  folder by its own make target; in clean-4 the top's tree stage and global route came from a trial of the
  committed scripts at the Makefile's thread count, put in place with their stamps written by make
  (`runs/index.rst`, Fourth rebuild).

Known weaknesses:
- Packets of one flow that arrive closer than one packet's scan time apart are queued on the lane chosen at
  arrival. Under fully shuffled traffic the rate fell to 7.87 bytes per cycle and the drain bound was missed
  (1,309 cycles). The specification states the spacing under which 8 bytes per cycle holds.
- Four mutants survive (the dispatcher's first free context of a full lane, the merge's round-robin start, the
  engine 3 read-back clock edge, the flow table's start-state load). Each was traced at the ports on every
  edge of all nine runs without a difference; `runs/index.rst` gives the reasons.
- The detailed router is slow on this design: its first pass over the engine takes about 30 minutes on 10
  threads, the top's seven passes took 3 h 58 min on 12 (route-6; 1 h 46 min for route-7 on a faster
  machine of the same kind), and an incremental route after an ECO starts with a full pass. A router run on the top's routed database, for more passes, stopped with pins that had no
  access point (DRT-1231).
- At the top's global route, the first two repair rounds estimate the nets that they change from their
  placement, and the routes that follow read worse; the third and fourth rounds therefore use the global
  routes' own parasitics. The channel between the engine columns stays crowded (624 wire overflow before
  the repair in grt-11c, its bottleneck on M4 where it meets the channel between the rows), and the requirements cap
  it at 12 um.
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
- `flow/scripts/global_route.tcl`, now the engine's only, still holds a branch for CUGR that no level takes;
  changing the script would rerun the engine's route, so it is left until the engine's next rebuild.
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
