# Niaouli-RXA

Niaouli-RXA is the regex scanning accelerator of a network processor, built in ASAP7 for 1.06 GHz. Packets
arrive on a 64-bit AXI4-Stream, each flow is scanned byte by byte with a hashed-transition automaton, and rule
hits leave as reports on a valid/ready bus. The block is a top level with four copies of one hardened engine
partition of two lanes each, 40 SRAM macros in all, and scans 8 bytes per cycle. Rules load through an APB
slave on its own clock.

![Routed top level (route-8, seven routing passes, 65 violations left): signal wiring over the four engines in the north and the band in the south; the PLL keep-out is the empty south-west corner](runs/route_top.png)

**Status: the engine is signed off, the top is not.** Both levels have been taken through scan insertion,
clock tree, global and detailed route, extraction and GDS, and both have had whole sign-off runs. The
engine, routed to no violations (route-5) and with one leaf driver of its clock tree swapped by the clock
ECO stage (eco-1), ends **SIGNOFF PASS** (signoff-8): all 27 checks pass, timing, slew, port skew, IR
drop, DRC and LVS among them. Rebuilt twice from an empty build folder (clean-1 at commit 28f8cb1, clean-2
at commit 6b29398), the engine repeated every stage to the figure and passed again (signoff-9,
signoff-10). The top, on a die of 419.04 x 349.92 um (`doc/plan.rst`), was last rebuilt from global
placement on the engine views of commit f2bdc70 (read back through a SPEF), with port registers moved on
their clock trees, M6 obstructed over the engines' margins and a wider slew margin, by the flow of commit
b92fcf4: global route grt-7c, route-8 and the flavour ECO and final stage ecovt-3. Its whole sign-off
run on that build (top-6) ends SIGNOFF OPEN with 23 checks passed and six open. The router
leaves 65 violations at the edges of the channel between the engine columns, the deck finds 6 bent M6
wires there and LVS 2 shorts against the rails; setup misses by 67.1 ps at SS on one path (a long net
into an engine input whose slew the engine views don't limit), hold by 2.5 ps at FF (11 endpoints), port
skew by 8.3 ps (55.4 ps against 47.15, one register), and 9 pins are over the slew limit. IR drop, power,
the layout groups and the levels check pass. Against the first whole run (top-5, route-7), hold at SS
went from -36.7 ps to met and at FF from -17.3 ps (136 endpoints) to -2.5 ps, port skew from 93.8 ps and
slew from 48 pins, while setup went from +7.6 ps to -67.1 ps. The figures come from the runs recorded in
`runs/index.rst`, on the RTL of commit 7b2f93c (frozen, see `doc/plan.rst`), the testbench of commit
34a02bf and the flow of commit b92fcf4 for the top's build, with the engine of clean-2 (its views
written by the abstract stage of commit f2bdc70). The top's flow has changed since: the channel between
the engine columns is 11.988 um, the tree stage and the global route stage limit the slew at the engine
inputs, and port registers behind a clock gate move the gate up its tree. Its global route on the rebuilt
engine (clean-3, whose sign-off signoff-11 passes again) reads SS -55.5 / +15.8 ps and FF +155.5 / +5.6 ps
(grt-10, `runs/index.rst`, Third rebuild), and its detailed route (route-9) leaves 52 violations after
seven passes (route-8: 65), 49 of them in the engines' unobstructed edge margins. Its final stage after the
flavour ECO (ecovt-4) reads SS +2.1 / -28.5 ps and FF +151.8 / -26.8 ps; its sign-off is not yet run.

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
| Engine detailed route | no violation | none after 7 passes; 0 deck violations, LVS clean | route-5, signoff-8 (engine) |
| Top detailed route | no violation | 65 after seven passes (route-8: 19,187, 3,285, 2,602, 192, 93, 66, 65; route-7: 66), 41 against u_engine3's west edge, 16 against the M6 margin obstructions, 8 against VDD or VSS, all at the edges of the channel between the engine columns | route-8 (top) |
| Top DRC and LVS, sign-off | no deck error beyond a stock block's; LVS clean | 6 'M6 may not bend' (M6.AUX.3) at u_engine2's east edge, in the 294 of 1,470 windows that the deck ran on (top-5: 18); LVS 2 shorts against the rails | top-6 (ecovt-3) |
| Top setup / hold, final stage, func | met | SS -67.1 / +7.7 ps (one setup endpoint: g_rule[1].index_q[3] into u_engine1, on a long net into an engine input), FF +136.5 / -5.7 ps (-23.6 ps in all), on the flow's own extraction after the flavour ECO (from -86.6 ps of setup); route-7 (ecovt-2): SS +5.9 / -15.3 ps, FF +153.9 / -10.5 ps | ecovt-3 (top, route-8) |
| Top setup / hold at global route, func | met | SS -17.9 / +7.1 ps, FF +172.0 / -3.5 ps, no pin over the slew or load limits, on the engine views read back through a SPEF (grt-6 on the old views: SS +6.6 / +11.2 ps, FF +165.7 / +6.0 ps) | grt-7c (top) |
| Engine setup / hold, sign-off, func | met | SS +27.6 / +0.24 ps, TT +117.6 / +6.2 ps, FF +168.3 / +3.3 ps; shift met too | signoff-8 (engine, eco-1) |
| Engine port skew, sign-off | at most 47.15 ps (5% of the period) | SS 36.2 ps, TT 37.0 ps, FF 38.7 ps (47.6 ps at SS before the ECO) | signoff-8 (engine, eco-1) |
| Top setup / hold, sign-off, func | met | setup SS -67.1 ps (1 endpoint: g_rule[1].index_q[3] into u_engine1/rule_index[3]), met at TT and FF; hold met at SS and TT, FF -2.5 ps (11 endpoints, -7.9 ps in all); shift as func (top-5 on route-7: setup +7.6 ps, hold SS -36.7 / FF -17.3 ps) | top-6 (whole run on ecovt-3) |
| Top port skew and slew, sign-off | port skew at most 47.15 ps; slew at most 320 ps | port skew SS 55.4 ps (1 of 237 port registers, g_rule[1].index_q[6]), TT 57.2, FF 60.3 ps; slew 9 pins over at SS, worst 365.3 ps, 2 at TT and FF (top-5: 93.8 ps, 48 pins) | top-6 (ecovt-3) |
| Flat timing across the hierarchy, func | met | SS setup -307.1 ps (g_rule[1].index_q[3] into u_engine1, the long net into an engine input) / hold +7.7 ps, FF setup -22.5 / hold -8.8 ps (-114.4 ps in all, top registers into the engines); inside the engines met: SS +56.2 / +19.7 ps, FF +399.9 / +3.3 ps; shift: setup met, SS hold +7.7 ps, FF hold -8.8 ps (route-7: SS -182.9 / -26.5 ps, FF +85.3 / -60.1 ps, -12,411.9 ps in all) | `make check-flat` on ecovt-3 (top, route-8) and eco-1 (engine, rebuilt in clean-2) |
| Static IR drop, sign-off, at the workload's power | engine 0.4%, top 2.0% | engine VDD 0.355%, VSS 0.295%; top VDD 1.65%, VSS 1.38% (both pass; 8.96% / 4.95% on route-2's grid) | signoff-8 (engine), top-4b (top, route-6); top-5 and top-6 (route-8) pass with the same figures |
| Static IR drop, own check, at 1.25 x peak power | at most 3% | VDD 1.89% top, engines 1.03 to 1.17%; VSS 1.42% top, engines 0.92 to 0.93% in u_engine2 and u_engine3 | `make check-ir` on ecovt-3 (top, route-8) and eco-1 (engine, rebuilt in clean-2) |
| Power, sustained workload, TT | reported | engine 51.49 mW (the rule macros at 2.5 mW each); top 260.66 mW with its four engines (top-6 on ecovt-3; 260.27 mW in top-5); 167.6 mW over the own check's window | signoff-8 (engine), top-4b (top), `make check-ir` |
| SLVT share of cells | at most 32% | 6.5% engine, 10.2% top, 7.6% chip (181,696 cells) | `make check-metrics` on ecovt-3 (top, route-8) and eco-1 (engine, rebuilt in clean-2) |
| Utilization | reported | engine 57.7%, top 62.8% (engines and SRAMs counted) | `make check-metrics` |
| Clock insertion delay and skew, SS | reported | engine 137.2 to 213.9 ps; top clk 356.4 to 575.5 ps (route-7: 332.1 to 499.8 ps), pclk 110.1 to 128.8 ps | `make check-metrics` on ecovt-3 |
| Scan shift through every chain | passes | passes on the final netlists: 4 x 1,980 flops per engine (16 chains through the engines at the top), 2,410, 2,410, 2,410, 2,409 and 268 at the top | `make check-scan-top` on ecovt-3 (top, route-8) and eco-1 (engine, rebuilt in clean-2), `make check-scan-engine` on eco-1 |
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
- The top's route: seven passes leave 65 violations (route-8; route-7 left 66, route-5 108 after five),
  all at the edges of the 10.8 um channel between the engine columns. The engine's abstract obstructs only
  its core and leaves margins free along its west and east edges, and the top's router brings wires to
  those edges: shorts against u_engine3's obstruction on M2 to M6 at its west edge, and M6 wires in the
  margins. Obstructing M6 over the margins (route-8) moved 16 of the M6 shorts from the supplies to the new
  obstructions rather than removing them; obstructing every layer there tripled the first global route's
  overflow, the rows already end 1.0 um from each engine, and closing the channel at placement cost 27% of
  wire length (`runs/index.rst`, The engine abstract's margins; Channel between the engine columns; Top on
  the engine views read back through a SPEF). No fix has been found yet. LVS and the deck find shorts and
  bent M6 wires where the router left violations.
- The top's timing: the one setup miss at the final stage (SS -67.1 ps) is the path from
  g_rule[1].index_q[3] into u_engine1/rule_index[3], on a long net into an engine input whose slew neither
  the repair nor sign-off sees (Known weaknesses). Hold at FF misses by 5.7 ps at the final stage.
- Flat timing across the top: SS setup -307.1 ps on that same net, FF setup -22.5 ps, FF hold -8.8 ps
  (TNS -114.4 ps) on top registers into the engines (route-8); met inside the engines. The engine views
  now read the extraction back through a SPEF, which brought flat hold from FF -60.1 ps (route-7) to
  -8.8 ps. The views still leave out the 5% OCV of the engine's own paths (7 to 10 ps).
- The routing ECO stage (`flow/scripts/eco.tcl`: port registers moved up their clock tree, slew and
  hold repair on the routed database's own extraction, the router on the changed nets in a session that
  the stage watches and restarts on DRT-1231) is not yet in the flow, and no trial has yet written a
  routed database: on route-7 (ecoroute-3) the router stopped on four scan pins of untouched flops in
  turn, so restarting per pin does not converge. Taking up every signal wire and keeping the ECO's global
  routes (`ECO_REROUTE_ALL=1`) is the next trial; it has not been run.
- `make signoff` itself has not run to its end from an empty build folder. In clean-2 every stage that it
  runs was run from an empty folder by its own make target, and both levels' whole sign-off runs and the
  own checks followed on the results.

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
  routes' own parasitics. The channel between the engine columns stays crowded (771 wire overflow before
  the repair, its bottleneck on M4 where it meets the channel between the rows), and the requirements cap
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
