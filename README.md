# Niaouli-RXA

Niaouli-RXA is the regex scanning accelerator of a network processor, built in ASAP7 for 1.06 GHz. Packets
arrive on a 64-bit AXI4-Stream, each flow is scanned byte by byte with a hashed-transition automaton, and rule
hits leave as reports on a valid/ready bus. The block is a top level with four copies of one hardened engine
partition of two lanes each, 40 SRAM macros in all, and scans 8 bytes per cycle. Rules load through an APB
slave on its own clock.

![Routed top level (route-9 after the flavour ECO ecovt-4, seven routing passes, 52 violations left): signal wiring over the four engines in the north and the band in the south; the PLL keep-out is the empty south-west corner](runs/route_top.png)

**Status: the engine is signed off, the top is not.** Both levels have been taken through scan insertion,
clock tree, global and detailed route, extraction and GDS, and both have had whole sign-off runs.

- **Engine: SIGNOFF PASS.** Routed to no violations and with one leaf driver of its clock tree swapped by
  the clock ECO stage, it passes all 27 checks (signoff-8), timing, slew, port skew, IR drop, DRC and LVS
  among them. Rebuilt three times from an empty build folder (clean-1 at commit 28f8cb1, clean-2 at
  6b29398, clean-3 at c638d31), it repeated every stage to the figure and passed again each time
  (signoff-9, signoff-10, signoff-11).
- **Top: SIGNOFF OPEN** (top-7, 23 checks passed, six open; repeated by `make signoff` in
  make-signoff-1, where the record check passes too). Its die is 419.04 x 349.92 um
  (`doc/plan.rst`). The build behind top-7 is the flow of commit c638d31 on the engine of clean-3: global
  route grt-10, detailed route route-9 and the flavour ECO and final stage ecovt-4.
  - Open: 46 router violations, 4 deck errors and 2 LVS shorts, all in the engines' unobstructed edge
    margins.
  - Hold misses by 28.5 ps at SS and 26.8 ps at FF, on one engine output that runs straight into a late
    clocked register; output setup misses by 4.4 ps on one scan output.
  - One clock pin has 96.4 ps of slew at TT against 60 ps, and 6 pins are over the 320 ps slew limit.
  - Port skew, IR drop, power, the layout groups and the levels check pass.
  - Against top-6 (route-8), setup went from -67.1 ps to met on the registers, port skew from 55.4 ps to
    passing, and the router's violations from 65 to 46; hold went from -2.5 ps to -28.5 ps.

The figures come from the runs recorded in `runs/index.rst`, on the RTL of commit 7b2f93c (frozen, see
`doc/plan.rst`) and the testbench of commit 34a02bf. The top's tree stage has changed since its build: it
no longer walks a port register up onto a clock net whose driver stands more than 80 um away, which is the
cause of top-7's clock slew miss. That change was judged at global route only (grt-10a: SS -29.2 / +18.5
ps, FF +156.6 / +5.6 ps, against grt-10's SS -55.5 / +15.8 ps), and the next build of the top from its
tree stage will carry it.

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
| Top detailed route | no violation | 52 after seven passes (route-9: 18,190, 3,315, 2,568, 204, 101, 97, 52; route-8: 65), 46 as sign-off reads them, all in the engines' unobstructed edge margins (37 at x 202.4 to 203.4 um, 6 at 38.0 um, 3 at 215.5 to 215.9 um) | route-9, top-7 |
| Top DRC and LVS, sign-off | no deck error beyond a stock block's; LVS clean | 2 M4.S.1 and 2 'M6 may not bend' (M6.AUX.3) in the engines' edge margins, in the 294 of 1,470 windows that the deck ran on (top-6: 6 M6.AUX.3); LVS 2 shorts against the rails | top-7 (ecovt-4) |
| Top setup / hold, final stage, func | met | SS +2.1 / -28.5 ps, FF +151.8 / -26.8 ps (-42.0 ps in all), on the flow's own extraction after the flavour ECO (from -61.6 ps of setup); the hold miss is u_engine1/evt_flow[6] straight into u_merge.g_engine[1].event_word[32] (route-8, ecovt-3: SS -67.1 / +7.7 ps, FF +136.5 / -5.7 ps) | ecovt-4 (top, route-9) |
| Top setup / hold at global route, func | met | SS -55.5 / +15.8 ps (24 setup endpoints), FF +155.5 / +5.6 ps; 6 engine inputs over 320 ps (grt-7c: SS -17.9 / +7.1 ps, FF +172.0 / -3.5 ps) | grt-10 (top) |
| Engine setup / hold, sign-off, func | met | SS +27.6 / +0.24 ps, TT +117.6 / +6.2 ps, FF +168.3 / +3.3 ps; shift met too | signoff-8 (engine, eco-1) |
| Engine port skew, sign-off | at most 47.15 ps (5% of the period) | SS 36.2 ps, TT 37.0 ps, FF 38.7 ps (47.6 ps at SS before the ECO) | signoff-8 (engine, eco-1) |
| Top setup / hold, sign-off, func | met | register setup met at every corner; output setup SS -4.4 ps (u_engine1/scan_out[1] to scan_out[5], 2 of 99 outputs); hold SS -28.5 ps (1 endpoint), TT -22.9 ps (1), FF -26.8 ps (13, -43.9 ps in all); shift as func (top-6 on route-8: setup SS -67.1 ps, hold FF -2.5 ps) | top-7 (whole run on ecovt-4) |
| Top port skew and slew, sign-off | port skew at most 47.15 ps; clock slew at most 60 ps; slew at most 320 ps | port skew passes at every corner (top-6: 55.4 ps); clock slew 96.4 ps at TT on one port register's clock pin (u_merge.g_engine[1].event_word[13]); slew 6 pins over at SS, worst 367.1 ps, 2 at TT, 1 at FF (top-6: 9) | top-7 (ecovt-4) |
| Flat timing across the hierarchy, func | met | SS setup -152.9 ps (u_bank0.u_feeder.pld_count[1] into u_engine0, a long net into an engine input) / hold -41.5 ps, FF setup +103.6 / hold -33.8 ps (-417.9 ps in all, u_engine1/evt_flow[6] into event_word[32]); inside the engines met: SS +56.2 / +19.7 ps, FF +400.0 / +3.3 ps; shift: setup met, hold as func (route-8: SS -307.1 / +7.7 ps, FF -22.5 / -8.8 ps) | `make check-flat` on ecovt-4 (top, route-9) and the engine of clean-3 |
| Static IR drop, sign-off, at the workload's power | engine 0.4%, top 2.0% | engine VDD 0.355%, VSS 0.295%; top VDD 1.66%, VSS 1.59% (both pass) | signoff-11 (engine), top-7 (top, route-9) |
| Static IR drop, own check, at 1.25 x peak power | at most 3% | VDD 1.91% top, engines 1.00 to 1.15%; VSS 1.77% top, engines 0.96 to 1.12% | `make check-ir` on ecovt-4 (top, route-9) and the engine of clean-3 |
| Power, sustained workload, TT | reported | engine 51.49 mW (the rule macros at 2.5 mW each); top 260.06 mW with its four engines (top-7; 260.66 mW in top-6); 167.4 mW over the own check's window | signoff-11 (engine), top-7 (top), `make check-ir` |
| SLVT share of cells | at most 32% | 6.5% engine, 10.5% top, 7.6% chip (181,094 cells) | `make check-metrics` on ecovt-4 (top, route-9) and the engine of clean-3 |
| Utilization | reported | engine 57.7%, top 62.8% (engines and SRAMs counted) | `make check-metrics` |
| Clock insertion delay and skew, SS | reported | engine 137.2 to 213.9 ps; top clk 316.1 to 473.7 ps (route-8: 356.4 to 575.5 ps), pclk 110.3 to 128.6 ps | `make check-metrics` on ecovt-4 |
| Scan shift through every chain | passes | passes on the final netlists: 4 x 1,980 flops per engine (16 chains through the engines at the top), 2,410, 2,410, 2,410, 2,409 and 268 at the top | `make check-scan-top` on ecovt-4 (top, route-9) and the engine of clean-3, `make check-scan-engine` on clean-3 |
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
  hand-off view targets (`doc/handoff.rst`), last run on clean-3 (engine, 10 views) and ecovt-4 (top, route-9, 10 views).
- The engine: SIGNOFF PASS (signoff-8, on route-5 with the clock ECO eco-1, recorded in
  `runs/signoff.csv`). No router violation, no deck violation, LVS clean, timing, slew, port skew and IR
  drop met. Its hold at SS is +0.24 ps, on a scan input.
- The project's own checks, each seen to fail on a broken input (`tests/cases/`): floorplan and scan targets,
  placement gate, scan shift simulation, four-state reset simulation, flat timing across the hierarchy,
  static IR drop from the bumps with the engine grids, and the level metrics (SLVT share, utilization, skew,
  insertion delay).

Open, each listed with its figure in `signoff/pending`:
- The top's route: seven passes leave 52 violations (route-9; route-8 left 65, route-7 66), 46 as
  sign-off reads them, all where the engine abstract leaves its west and east margins free of
  obstruction and the top's router brings wires to the engines' edges. Widening the channel between the
  engine columns to 11.988 um cleared the channel itself. Obstructing M6 over the margins (route-8) moved
  shorts rather than removing them; obstructing every layer there tripled the first global route's
  overflow (`runs/index.rst`, The engine abstract's margins; Third rebuild). LVS finds 2 shorts and the
  deck 2 M4 spacing errors and 2 bent M6 wires where the router left violations.
- The top's timing at sign-off (top-7): hold -28.5 ps at SS and -26.8 ps at FF on u_engine1/evt_flow[6]
  into u_merge.g_engine[1].event_word[32], a path with no cell on it; output setup -4.4 ps at SS on
  scan_out[5]; one clock pin at 96.4 ps of slew at TT (60 ps allowed) on a port register that the tree
  stage walked up to a clock net whose driver stands 172 um away; 6 pins over the 320 ps slew limit.
- Flat timing across the top (own check on ecovt-4): SS setup -152.9 ps on a long net into an engine
  input, SS hold -41.5 ps and FF hold -33.8 ps on the same evt_flow[6] path; met inside the engines. The
  engine views leave out the 5% OCV of the engine's own paths (7 to 10 ps).
- The routing ECO stage (`flow/scripts/eco.tcl`: slew and hold repair on the routed database's own
  extraction, then the router on the changed nets in a session that the stage watches and restarts on
  DRT-1231) is not part of the flow; `rxa_top_ECO_ROUTE=1` on make's command line runs it. On route-9 it
  wrote no database in two runs. The first (ecoroute-4) was killed by the kernel for memory beside
  sign-off. In the second (ecoroute-5), run alone, each router pass over about 200 changed nets took 24 to
  32 minutes, and a pin without an access point at the start of its third pass sent it back to its first.
  It was stopped after 1 h 40 min (`runs/index.rst`, Sign-off on route-9 and the routing ECO). The hold
  and slew misses that it was to repair therefore stand.
- `make signoff` has run to its end as one command (make-signoff-1, 2 h 24 min), but on the build folder
  as it stood, not from an empty one. Its summary: engine PASS, top OPEN, check-flat open, every other own
  check and every broken-input check passing, "NOT SIGNED OFF: every miss is listed in signoff/pending".
  In clean-2 and clean-3 every stage that it runs was run from an empty folder by its own make target.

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
