# Niaouli-RXA

Niaouli-RXA is the regex scanning accelerator of a network processor, built in ASAP7 for 1.06 GHz. Packets
arrive on a 64-bit AXI4-Stream, each flow is scanned byte by byte with a hashed-transition automaton, and rule
hits leave as reports on a valid/ready bus. The block is a top level with four copies of one hardened engine
partition of two lanes each, 40 SRAM macros in all, and scans 8 bytes per cycle. Rules load through an APB
slave on its own clock.

![Routed top level (route-6, seven routing passes, 66 violations left): signal wiring over the four engines in the north and the band in the south; the PLL keep-out is the empty south-west corner](runs/route_top.png)

**Status: the engine is signed off, the top is not.** Both levels have been taken through scan insertion,
clock tree, global and detailed route, extraction and GDS. The engine, routed to no violations (route-5)
and with one leaf driver of its clock tree swapped by the clock ECO stage (eco-1), ends **SIGNOFF PASS**
(signoff-8): all 27 checks pass, timing, slew, port skew, IR drop, DRC and LVS among them. Rebuilt from
an empty build folder at commit 28f8cb1 (clean-1), the engine repeated every stage to the figure and
passed sign-off again (signoff-9, SIGNOFF PASS, runs/signoff.csv unchanged); the top's rebuild on its
views repeated grt-6 and was not taken further. The top, on a die of
419.04 x 349.92 um (`doc/plan.rst`) with the engine's signed-off views, was rebuilt from its tree stage
(cts-5, grt-6, route-6) with copies of widely spread clock gates, clock nets over 50 um buffered, two
more rounds of repair on the global routes' own parasitics and a threshold-flavour ECO stage between route
and final (ecovt-1). It is not signed off: route-6 leaves 66 router violations, 62 of them at the edges of
the channel between the engine columns; sign-off's groups on it (top-4a, top-4b, not a whole run) meet
setup at every corner, pass IR drop, clock slew and the layout groups, and miss hold by 36.7 ps at SS (one
scan input) and 17.3 ps at FF (136 endpoints), port skew (93.8 ps), slew (48 pins) and LVS (2 shorts).
The figures come from the runs
recorded in `runs/index.rst`, on the RTL of commit 7b2f93c (frozen, see `doc/plan.rst`), the testbench of
commit 34a02bf and the flow of the commit that carries this README unless a run names another.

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
| Channels between engines | at most 12 um | 10.8 um | place-3 (top) |
| Engine detailed route | no violation | none after 7 passes; 0 deck violations, LVS clean | route-5, signoff-8 (engine) |
| Top detailed route | no violation | 66 after seven passes (13,972, 3,363, 2,552, 206, 74, 66, 66), 62 of them at the edges of the channel between the engine columns (route-5: 108 after five) | route-6 (top) |
| Top setup / hold, final stage, func | met | SS +5.9 / -15.3 ps (one endpoint, scan_in[1] into u_engine0), FF +153.9 / -10.5 ps (-183.2 ps in all), on the flow's own extraction after the flavour ECO (from -58.2 ps of setup); 48 pins over the slew limit, worst 415.6 ps | ecovt-1 (top, route-6) |
| Top setup / hold at global route, func | met | SS +6.6 / +11.2 ps, FF +165.7 / +6.0 ps, no pin over the slew or load limits (route-5's start, grt-3: SS -58.0 ps, FF hold -20.5 ps) | grt-6 (top) |
| Engine setup / hold, sign-off, func | met | SS +27.6 / +0.24 ps, TT +117.6 / +6.2 ps, FF +168.3 / +3.3 ps; shift met too | signoff-8 (engine, eco-1) |
| Engine port skew, sign-off | at most 47.15 ps (5% of the period) | SS 36.2 ps, TT 37.0 ps, FF 38.7 ps (47.6 ps at SS before the ECO) | signoff-8 (engine, eco-1) |
| Top setup / hold, sign-off, func | met | setup met at SS, TT and FF (+7.6 ps at SS); hold SS -36.7 ps (1 endpoint: scan_in[1] into u_engine0), TT -23.6 ps (4), FF -17.3 ps (136 endpoints, -367.2 ps in all); shift as func (route-5, top-3: SS setup -48.1 ps, FF hold -83.6 ps) | top-4a (sign-off groups on ecovt-1, route-6) |
| Flat timing across the hierarchy, func | met | SS setup -182.9 ps (g_rule[1].wdata_q[33] into u_engine1) / hold -26.5 ps, FF setup +85.3 / hold -60.1 ps (-12,411.9 ps in all, top registers into the engines); inside the engines met: SS +56.2 / +19.7 ps, FF +399.9 / +3.3 ps; shift: setup met, hold as func (route-5: SS -212.6 / -56.3 ps, FF +39.4 / -83.6 ps) | `make check-flat` on ecovt-1 (top, route-6) and eco-1 (engine) |
| Static IR drop, sign-off, at the workload's power | engine 0.4%, top 2.0% | engine VDD 0.355%, VSS 0.295%; top VDD 1.65%, VSS 1.38% (both pass; 8.96% / 4.95% on route-2's grid) | signoff-8 (engine), top-4b (top, route-6) |
| Static IR drop, own check, at 1.25 x peak power | at most 3% | VDD 1.89% top (a clock leaf buffer), engines 1.03 to 1.17%; VSS 1.47% top, engines 0.92 to 1.07% | `make check-ir` on ecovt-1 (top, route-6) and eco-1 (engine) |
| Power, sustained workload, TT | reported | engine 51.49 mW (the rule macros at 2.5 mW each); top 260.27 mW with its four engines (route-6 after the flavour ECO); 167.6 mW over the own check's window | signoff-8 (engine), top-4b (top), `make check-ir` |
| SLVT share of cells | at most 32% | 6.5% engine, 10.0% top, 7.5% chip (181,580 cells) | `make check-metrics` on ecovt-1 (top, route-6) and eco-1 (engine) |
| Utilization | reported | engine 57.7%, top 62.8% (engines and SRAMs counted) | `make check-metrics` |
| Clock insertion delay and skew, SS | reported | engine 137.2 to 213.9 ps; top clk 332.1 to 499.8 ps (route-5: 272.2 to 624.2 ps), pclk 110.3 to 128.4 ps | `make check-metrics` |
| Scan shift through every chain | passes | passes on the final netlists: 4 x 1,980 flops per engine (16 chains through the engines at the top), 2,410, 2,410, 2,410, 2,409 and 268 at the top | `make check-scan-top` on ecovt-1 (top, route-6) and eco-1 (engine), `make check-scan-engine` on eco-1 |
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
  hand-off view targets (`doc/handoff.rst`), last run on eco-1 (engine) and ecovt-1 (top, route-6).
- The engine: SIGNOFF PASS (signoff-8, on route-5 with the clock ECO eco-1, recorded in
  `runs/signoff.csv`). No router violation, no deck violation, LVS clean, timing, slew, port skew and IR
  drop met. Its hold at SS is +0.24 ps, on a scan input.
- The project's own checks, each seen to fail on a broken input (`tests/cases/`): floorplan and scan targets,
  placement gate, scan shift simulation, four-state reset simulation, flat timing across the hierarchy,
  static IR drop from the bumps with the engine grids, and the level metrics (SLVT share, utilization, skew,
  insertion delay).

Open, each listed with its figure in `signoff/pending`:
- The top's route: seven passes leave 66 violations (route-6; 13,972 after the first; route-5 left 108
  after five). 49 are top nets against an engine's obstruction and 17 against VDD or VSS, and 62 of them
  lie at the edges of the 10.8 um channel between the engine columns, where NAND2 cells placed in the
  channel are reached from the west edge strip. The rows already end 1.0 um from each engine, so these
  are wires beside the engine edges, not cells against them; a wider placement halo stopped the
  placement check, and closing the channel at placement raised the wire length estimate by 27% and the
  tree stage's setup miss before repair from -311.6 to -1,085.8 ps (`runs/index.rst`, Channel between
  the engine columns). No fix has been found yet. The band is clear. The top's DRC and LVS follow the route.
- The top's timing and slew: the final stage of route-5 reads setup -48.1 ps and hold -18.9 ps at SS, hold
  -94.0 ps at FF, and pins over the slew limit on nets that climb the channel between the engine columns.
  The FF hold misses end at `u_dispatch.g_cmd[0]`, whose registers spread over 204 x 177 um behind one
  clock gate. The top's next build copies such gates, buffers clock nets over 50 um, repairs on the
  global routes' own parasitics (one data net had a 560 um global route for 138 um between its pins,
  818 ps at SS, unseen by the placement estimate) and repairs by flavour after the route; at global route
  (grt-6) it meets setup and hold at both corners with no slew or load miss. On route-6, after the
  flavour ECO, the final stage reads SS +5.9 / -15.3 ps and FF +153.9 / -10.5 ps: the hold misses run
  from scan input ports into the engines, where no slower flavour is left and delay cells are needed, and
  48 pins are over the slew limit (worst 415.6 ps). Flat timing misses across the top on route-6 (SS
  setup -182.9 ps, FF hold -60.1 ps, all on paths into the engines) and is met inside the engines.
- The top's sign-off on route-6 after the flavour ECO was run as two sets of groups (top-4a: slack,
  clocks, electrical, corners, parasitics; top-4b: size, structure, crossings, placement, grid, macros,
  power, lvs, routing, ir, levels), not as a whole run. Pass: size, structure, crossings, placement, grid,
  macros, power, parasitics, corners, and the clock slew limit (86 pins over on route-5). Miss: hold (SS
  -36.7 ps on scan_in[1] into u_engine0; FF -17.3 ps, 136 endpoints, -367.2 ps in all), slew (48 pins at
  SS, worst 415.5 ps; 4 at TT and FF), port skew (93.8 ps at SS on g_rule[0].wdata_q[28], 3 of 237 port
  registers; route-5: 190.2 ps) and LVS (2 shorts, where the router left violations against the rails).
  Setup is met at every corner. IR drop passes (VDD 1.65%, VSS 1.38% in the run's drop analysis logs,
  2.0% allowed), and the levels check passes (route-6 is built on the engine's signed-off views; it failed
  only on its stale pending row, since removed). The routing check finds the router's violations (9 shorts
  against the rails on M6 and V6, and the shorts against u_engine3's obstruction). The own
  IR check passes on both rails (VDD 1.89%, VSS 1.47%). No whole sign-off run and no DRC on route-6.
- The routing ECO stage (`flow/scripts/eco.tcl`: port registers moved up their clock tree, slew and
  hold repair on the routed database's own extraction, the router on the changed nets in a session that
  the stage watches and restarts on DRT-1231) is not yet in the flow. Its trials on route-6 (ecoroute-1,
  ecoroute-2) repaired slew and hold (38 slew buffers, 413 hold buffers; SS +14.9 / FF +8.0 ps of hold
  with placement parasitics for the new nets, ecoroute-dry), but no trial has written a routed database:
  the router stopped on pins without access points (DRT-1231), and the last trial was ended by the
  machine's shutdown (`runs/index.rst`, Top routing ECO).
- The record of the top's main figures: `runs/signoff.csv`, written by `signoff run ... --record`, has the
  engine's only (signoff-8).
- `make signoff` has not run to its end from an empty build folder: the engine's half has (clean-1: every
  engine stage repeated its earlier figures, and signoff-9 passed with runs/signoff.csv unchanged), and
  the top's rebuild repeated grt-6 at its global route, but the top's route (3 h 58 min on 12 threads for
  route-6), ECO stages and sign-off do not fit in the same working session.

Known weaknesses:
- Packets of one flow that arrive closer than one packet's scan time apart are queued on the lane chosen at
  arrival. Under fully shuffled traffic the rate fell to 7.87 bytes per cycle and the drain bound was missed
  (1,309 cycles). The specification states the spacing under which 8 bytes per cycle holds.
- Four mutants survive (the dispatcher's first free context of a full lane, the merge's round-robin start, the
  engine 3 read-back clock edge, the flow table's start-state load). Each was traced at the ports on every
  edge of all nine runs without a difference; `runs/index.rst` gives the reasons.
- The detailed router is slow on this design: its first pass over the engine takes about 30 minutes on 10
  threads, the top's five passes took 3 h 57 min on 12, and an incremental route after an ECO starts with a
  full pass. A router run on the top's routed database, for more passes, stopped with pins that had no
  access point (DRT-1231).
- At the top's global route, the first two repair rounds estimate the nets that they change from their
  placement, and the routes that follow read worse; the third and fourth rounds therefore use the global
  routes' own parasitics. The channel between the engine columns stays crowded (771 wire overflow before
  the repair, its bottleneck on M4 where it meets the channel between the rows), and the requirements cap
  it at 12 um.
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
