# Niaouli-RXA

Niaouli-RXA is the regex scanning accelerator of a network processor, built in ASAP7 for 1.06 GHz. Packets
arrive on a 64-bit AXI4-Stream, each flow is scanned byte by byte with a hashed-transition automaton, and rule
hits leave as reports on a valid/ready bus. The block is a top level with four copies of one hardened engine
partition of two lanes each, 40 SRAM macros in all, and scans 8 bytes per cycle. Rules load through an APB
slave on its own clock.

![Routed top level (route-2): four engines, the band with the flow table, payload banks, control and merge in the south, the PLL keep-out at the south-west corner, and the M7 wires over the south engines](runs/route_top.png)

**Status: not signed off.** Both levels have been taken through scan insertion, clock tree, global and
detailed route, extraction and GDS. The engine, routed to no violations (route-5), ends SIGNOFF OPEN
(signoff-6): 26 checks pass, timing, slew, IR drop, DRC and LVS among them, and one stays open in
`signoff/pending`, the port skew of one register (47.6 ps against 47.15 ps at SS). The top was rebuilt on
a larger die (419.04 x 349.92 um, `doc/plan.rst`) with a denser grid, on the routed engine's views; its
route has had one pass only, and its figures from this state are below. The figures come from the runs
recorded in `runs/index.rst`, on the RTL of commit 7b2f93c (frozen, see `doc/plan.rst`), the testbench of
commit 34a02bf and the flow of the commit that carries this README unless a run names another.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput, `workload` | at least 8 bytes per cycle | 8.000 | bench on RTL; sign-off's bench |
| Last report after the last beat, `workload` | at most 448 cycles | 338 | bench on RTL |
| Testbench runs | all pass | 9 of 9 (13 of 13 items at the top, 12 of 12 at the engine) | `signoff run` (signoff-1 of the top, signoff-6 of the engine) |
| Line and branch coverage | at least 90% | 98.9% and 98.4% | `signoff --only coverage`, in CI |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants`; passed in signoff-1 |
| Engine cells at first synthesis | about 25,000 | 29,210 | synth-1 |
| Top cells at first synthesis (engines apart) | about 14,000 | 43,657 | synth-1 |
| Top cells, buffers and ties aside (size bar) | at most 42,000 | 41,271 | signoff-1 (top) |
| Engine core, aspect 0.71, 52% start | about 165 x 118 um | 164.0 x 116.6 um | place-2 |
| Top die, about 1.2:1 | about 385 x 320 um in the plan's first sum | 419.0 x 349.9 um (1.198:1), grown from 384.5 x 320.8 um because the band could not be routed (`doc/plan.rst`, Top) | place-2 (top) |
| Channels between engines | at most 12 um | 10.8 um | place-1 (top) |
| Engine detailed route | no violation | none after 7 passes; 0 deck violations, LVS clean | route-5, signoff-5 (engine) |
| Top detailed route | no violation | 19,186 after its first pass (106,288 before the CUGR global route) | route-2 (top) |
| Engine setup / hold, sign-off, func | met | SS +28.8 / +1.5 ps, TT +117.3 / +5.9 ps, FF +167.9 / +3.3 ps; shift met too | signoff-5 (engine, route-5) |
| Top setup / hold, sign-off, func | met | SS -736.7 / -393.8 ps, FF -269.4 / -362.2 ps (2,574 hold endpoints at FF) | signoff-1 (top, route-2) |
| Flat timing across the hierarchy, func | met | SS setup -736.7 / hold -314.7 ps, FF -269.4 / -308.1 ps; inside the engines met: SS +81.4 / +12.4 ps, FF +427.2 / +1.4 ps | `make check-flat` on route-2 (top) and route-4 (engine) |
| Static IR drop, sign-off, at the workload's power | engine 0.4%, top 2.0% | engine VDD 1.29%, VSS 1.64% (signoff-2); top VDD 8.96%, VSS 4.95% (signoff-1) | signoff-1 (top), signoff-2 (engine) |
| Static IR drop, own check, at 1.25 x peak power | at most 3% | VDD 9.44% (top, flow-table SRAM beside the PLL corner), engines 3.9 to 4.3%; VSS 5.62% top, engines 4.2 to 4.4% | `make check-ir` on route-2 (top) and route-3 (engine) |
| Power, sustained workload, TT | reported | engine 51.5 mW (43.9 mW of it the rule macros at 2.5 mW each); top 259.9 mW with the engines at 51.46 mW each; 166.7 mW over the own check's window | signoff-2 (engine), signoff-1 (top), `make check-ir` |
| SLVT share of cells | at most 32% | 6.5% engine, 10.3% top, 7.6% chip | `make check-metrics` on route-2 (top) and route-3 (engine) |
| Utilization | reported | engine 57.5%, top 74.6% (engines and SRAMs counted) | `make check-metrics` |
| Clock insertion delay and skew, SS | reported | engine 138.8 to 216.9 ps; top clk 275.6 to 443.9 ps, pclk 73.4 to 86.6 ps | `make check-metrics` |
| Scan shift through every chain | passes | passes on the final netlists: 4 x 1,980 flops per engine (16 chains through the engines at the top), 2,410, 2,410, 2,410, 2,409 and 268 at the top | `make check-scan-top` on route-2 (top) and route-3 (engine) |
| Control outputs known after reset, four-state | none unknown | none unknown at the top (4 outputs) and the engine (4 outputs) | `make check-x` |

## Closed and open

Closed in this state:
- The specification (`doc/interface.rst`), the plan with its derived sizes, the proposed die outline and the
  RTL freeze (`doc/plan.rst`), and the review table (`doc/design_review.rst`).
- The RTL of every unit at full size, frozen at commit 7b2f93c, the reference model and the self-checking
  testbench, with mutants and coverage above their bars. Coverage runs in CI.
- Scan: flops swapped after the floorplan, chains stitched by location after global placement and again in
  clock order once the tree is built (`flow/scripts/scan_reorder.tcl`); four chains in each engine on top
  ports, four core chains and one APB chain at the top, declared under `[[inserted]]` at both levels. The
  shift simulation passes on the final netlists.
- The flow from synthesis to GDS at both levels, with a clock-tree stage of the top's own
  (`flow/rxa_top/cts.tcl`), the top's global route in CUGR, an ECO stage for the routed database
  (`flow/scripts/eco.tcl`, off for now), `make signoff`, and the hand-off view targets (`doc/handoff.rst`),
  which wrote ten views of each level from route-4 (engine) and route-2 (top).
- A whole sign-off run at each level. What passes at both: lock, design, size, bench, coverage, mutants,
  gate simulation, equivalence with synthesis and with the RTL, structure, clock-domain crossings (the top's
  entries are in `signoff/rxa_top.toml`, passed by a `--only crossings,structure` run after signoff-1),
  placement, grid connectivity, power, corners, parasitics, SDC, constraints and exceptions (antenna is not
  judged: the kit has no antenna rules); at the engine also timing, clocks, macros, DRC and LVS.
- The project's own checks, each seen to fail on a broken input (`tests/cases/`): floorplan and scan targets,
  placement gate, scan shift simulation, four-state reset simulation, flat timing across the hierarchy,
  static IR drop from the bumps with the engine grids, and the level metrics (SLVT share, utilization, skew,
  insertion delay).

Open, each listed with its figure in `signoff/pending`:
- Routing at both levels, and the top's DRC and LVS. The engine routes to 4 router violations in about
  3 h 40 min (route-4): M4 spacing where stacked rule macros abut, which a gap between them would remove; its
  GDS passes the deck and LVS. The top's router was stopped after its first pass (19,186 violations), most
  of them where the nets reach the north engines' pins.
- The top's timing and slew: its tree was priced at M5's resistance over straight runs, but after routing
  one net from a tree buffer to seven leaf buffers costs 370 to 420 ps at SS, and the nets from the band to
  the logic between the engine rows were never repaired on routed parasitics (the repair at global route is
  skipped at the top). The next pass limits the tree's wire length and repairs after global route.
- The top was built on the engine's tree-stage views, whose obstructions differ from the routed engine's.
- Static IR drop misses at both levels. The top's worst point is the flow-table SRAMs beside the bump-free
  PLL corner, where the SRAMs meet the M7 straps through single stacked vias; the engine's compare channels
  keep only one M5 strap pair. Both grids need straps on M5 and M6 over the band and channels.
- The engine's slew: 45 pins over the limit at FF (worst 0.338 ns against 0.32) on route-4. The ECO stage
  that should repair such misses on the routed database (`flow/scripts/eco.tcl`) is off: its first trial
  reported 485,253 router violations in its first pass, a fault of the stage whose cause is not yet read.
- The record of the top's main figures: `runs/signoff.csv`, written by `signoff run ... --record`, has the
  engine's only (signoff-3).

Known weaknesses:
- Packets of one flow that arrive closer than one packet's scan time apart are queued on the lane chosen at
  arrival. Under fully shuffled traffic the rate fell to 7.87 bytes per cycle and the drain bound was missed
  (1,309 cycles). The specification states the spacing under which 8 bytes per cycle holds.
- Four mutants survive (the dispatcher's first free context of a full lane, the merge's round-robin start, the
  engine 3 read-back clock edge, the flow table's start-state load). Each was traced at the ports on every
  edge of all nine runs without a difference; `runs/index.rst` gives the reasons.
- The detailed router is slow on this design: its first pass over the engine takes about 45 minutes on 8
  threads and over the top about 1 h 30 min, and an incremental route after an ECO starts with a full pass.
- The SRAMs are clocked about 100 ps after the flops that drive them, in both levels.
- OpenROAD reads a stage's script as it runs, so editing a script during a run breaks that run; one full
  engine route was lost that way.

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
