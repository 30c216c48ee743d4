# Niaouli-RXA

Niaouli-RXA is the regex scanning accelerator of a network processor, built in ASAP7 for 1.06 GHz. Packets
arrive on a 64-bit AXI4-Stream, each flow is scanned byte by byte with a hashed-transition automaton, and rule
hits leave as reports on a valid/ready bus. The block is a top level with four copies of one hardened engine
partition of two lanes each, 40 SRAM macros in all, and scans 8 bytes per cycle. Rules load through an APB
slave on its own clock.

![Placed top level: four engines in the north, the band with the flow table, payload banks, control and merge in the south, the PLL keep-out at the south-west corner](runs/place_top.png)

**Status: not signed off.** Both levels have been taken through scan insertion, clock tree and global route,
with setup and hold met at both corners after the clock tree (and for the engine after global route too). The engine's detailed route once ran to the end (4
violations in 3 h 15 min) but its database was lost before it was written. At this commit the engine has been routed
again with the router bounded to two passes (1,593 violations left) and taken to extraction, GDS and its
abstract (route-3), while the top's route was in its second pass, so the top has no GDS yet and no whole
sign-off run exists at either level. The figures below come from the runs recorded in
`runs/index.rst`, on the RTL of commit 7b2f93c (frozen, see `doc/plan.rst`), the testbench of commit 34a02bf
and the flow of the commit named in each run record.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput, `workload` | at least 8 bytes per cycle | 8.000 | bench on RTL |
| Last report after the last beat, `workload` | at most 448 cycles | 338 | bench on RTL |
| Testbench runs | all pass | 9 of 9 | `signoff --only bench` |
| Line and branch coverage | at least 90% | 98.9% and 98.4% | `signoff --only coverage`, in CI |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants` |
| Engine cells at first synthesis | about 25,000 | 29,210 | synth-1 |
| Top cells at first synthesis (engines apart) | about 14,000 | 43,657 | synth-1 |
| Engine core, aspect 0.71, 52% start | about 165 x 118 um | 164.0 x 116.6 um | place-2 |
| Top die, about 1.2:1 | about 385 x 320 um | 384.5 x 320.8 um | place-1 (top) |
| Channels between engines | at most 12 um | 10.8 um | place-1 (top) |
| Engine setup and hold at global route, propagated clocks | met | SS +7.5 / +17.2 ps, FF +153.2 / +5.1 ps | grt-2 |
| Top setup and hold at the clock tree, propagated clocks | met | SS +6.0 / +17.6 ps, FF +136.9 / +5.8 ps | cts-1 (top) |
| Engine hold buffers | few | 1,476 (7,025 before the scan reorder) | grt-2 |
| Engine detailed route | no violation | 4 after all 64 passes in 3 h 15 min (database lost before writing, see runs) | route-2 |
| Setup and hold after routing, func, SS and FF | met | engine on extracted parasitics of a route with 1,593 violations: SS +19.1 / +5.3 ps, FF +166.5 / -1.3 ps (TNS -2.5 ps); top not reached | route-3 (final stage report) |
| Static IR drop at 1.25 x peak power | at most 3% | misses on development data: VDD 8.8% top, 3.8 to 4.2% engines; VSS 4.9% top, 4.3 to 4.4% engines | `make check-ir` on the engine at global route and the placed top |
| SLVT share of cells | at most 32% | 5.5% engine, 11.6% top, 7.0% chip | `make check-metrics` on the engine at global route and the placed top |
| Scan shift through every chain | passes | passes on the placed netlists and the engine after global route: 4 x 1,980 flops per engine (16 chains through the engines at the top), 2,410, 2,410, 2,410, 2,409 and 268 at the top; not run on final netlists | `make check-scan-engine check-scan-top` |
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
- The flow from synthesis to GDS at both levels, with a clock-tree stage of the top's own
  (`flow/rxa_top/cts.tcl`), `make signoff`, and the hand-off view targets (`doc/handoff.rst`).
- The project's own checks, each seen to fail on a broken input (`tests/cases/`): floorplan and scan targets,
  placement gate, scan shift simulation, four-state reset simulation, flat timing across the hierarchy,
  static IR drop from the bumps with the engine grids, and the level metrics (SLVT share, utilization, skew,
  insertion delay).

Open, each listed with its figure in `signoff/pending`:
- Detailed routing and GDS: both levels stop the router after two passes for now, which leaves thousands of
  violations (the engine had 1,593 after its two passes, the top 106,288 after its first). The engine's full route
  converged to 4 violations in 3 h 15 min; the four are M4 spacing at the seam of stacked rule macros, which
  a gap between the macros would remove. The top's global route leaves 79 overflows over the engines.
- The top's timing after routing: on routed parasitics some clock tree nets come out far longer than the M5
  estimate, and the repair at global route is skipped at the top (it did not finish), so the repair is left
  to an ECO on the routed database (`flow/scripts/eco.tcl`, not yet run).
- Static IR drop: both grids miss (see the table). The top's worst point is the flow-table SRAMs beside the
  bump-free PLL corner, where the SRAMs meet the M7 straps through single stacked vias; the engine's is in
  the compare channels, which keep only one M5 strap pair. Both grids need straps on M5 and M6 over the
  band and channels.
- The top's size: 45,125 synthesized cells against the size bar of 42,000 (1.5 times the locked 28,000).
- The sign-off checks that need a clean route (routing, DRC, LVS, parasitics) and those that follow from
  the misses above.

Known weaknesses:
- Packets of one flow that arrive closer than one packet's scan time apart are queued on the lane chosen at
  arrival. Under fully shuffled traffic the rate fell to 7.87 bytes per cycle and the drain bound was missed
  (1,309 cycles). The specification states the spacing under which 8 bytes per cycle holds.
- Four mutants survive (the dispatcher's first free context of a full lane, the merge's round-robin start, the
  engine 3 read-back clock edge, the flow table's start-state load). Each was traced at the ports on every
  edge of all nine runs without a difference; `runs/index.rst` gives the reasons.
- The top was built on the engine's views written at the clock-tree stage, not the routed ones; sign-off
  reads the routed views. The engines' clock pins are clocked about 30 ps late at FF by their chains.
- The stream ingress registers are about 80 ps late at FF, which puts the `s_axis_*` port skew at risk.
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
