# Niaouli-RXA

Niaouli-RXA is the regex scanning accelerator of a network processor, built in ASAP7 for 1.06 GHz. Packets
arrive on a 64-bit AXI4-Stream, each flow is scanned byte by byte with a hashed-transition automaton, and rule
hits leave as reports on a valid/ready bus. The block is a top level with four copies of one hardened engine
partition of two lanes each, 40 SRAM macros in all, and scans 8 bytes per cycle. Rules load through an APB
slave on its own clock.

![Placed top level: four engines in the north, the band with the flow table, payload banks, control and merge in the south, the PLL keep-out at the south-west corner](runs/place_top.png)

**Status: not signed off.** Both levels are synthesized and placed on their own floorplans with setup met at
the slow corner. The engine has its clock tree and global route, with setup and hold met at both corners.
Detailed routing, GDS and the whole sign-off run are still open at both levels. The figures below come
from the runs recorded in `runs/index.rst`, on the RTL of commit 7b2f93c (unchanged since), the testbench of
commit 34a02bf and the flow of commit bb83e8c.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput, `workload` | at least 8 bytes per cycle | 8.000 | bench on RTL |
| Last report after the last beat, `workload` | at most 448 cycles | 338 | bench on RTL |
| Testbench runs | all pass | 9 of 9 | `signoff --only bench` |
| Line and branch coverage | at least 90% | 98.9% and 98.4% | `signoff --only coverage` |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants` |
| Engine cells at first synthesis | about 25,000 | 29,210 | synth-1 |
| Top cells at first synthesis (engines apart) | about 14,000 | 43,657 | synth-1 |
| Engine core, aspect 0.71, 52% start | about 165 x 118 um | 164.0 x 116.6 um | place-2 |
| Top die, about 1.2:1 | about 385 x 320 um | 384.5 x 320.8 um | place-1 (top) |
| Channels between engines | at most 12 um | 10.8 um | place-1 (top) |
| Placed setup slack at SS, engine | at least -47 ps | +89.2 ps | place-2 |
| Placed setup slack at SS, top | at least -47 ps | +40.2 ps | place-1 (top) |
| SLVT share of cells | at most 32% | 6.5% engine, 11.0% top | place-2, place-1 (top) |
| Engine setup and hold at global route, propagated clocks | met | SS +10.2 / +17.5 ps, FF +167.2 / +9.6 ps | grt-1 |
| Setup and hold after routing, func and shift, SS and FF | met | not reached | |
| Static IR drop at 1.25 x peak power | at most 3% | not run | |
| Scan shift through every chain | passes | passes on the placed netlists: 4 x 1,980 flops per engine (16 chains through the engines at the top), 2,410, 2,410, 2,410, 2,409 and 268 at the top | `make check-scan-engine check-scan-top` |
| Control outputs known after reset, four-state | none unknown | none unknown at the top (4 outputs) and the engine (4 outputs) | `make check-x` |

## Closed and open

Closed in this state:
- The specification (`doc/interface.rst`), the plan with its derived sizes (`doc/plan.rst`) and the review
  table (`doc/design_review.rst`).
- The RTL of every unit at full size, the reference model and the self-checking testbench, with mutants and
  coverage above their bars.
- Constraints for `func` and `shift` at both levels, and the flow from synthesis through detailed placement
  at both levels, with scan flops and clock gates in the placed netlist.
- The project's own floorplan and scan target check, the placement gate, the scan shift simulation and the
  four-state reset simulation, each seen to fail on a broken input (`tests/cases/`) in every CI run.

Open, each listed with its figure in `signoff/pending`:
- Detailed routing, GDS, and the whole `signoff run` at both levels, and the top's clock tree. The stages
  after placement (`flow/scripts/cts.tcl`, `global_route.tcl`, `detail_route.tcl`, `final.tcl`) have taken the
  engine through global route only. Its detailed route stopped after a first pass with 11,508 violations, and
  a trial tree at the top missed setup by 922 ps because the engines and clock gates went on the macro tree
  (`runs/index.rst`).
- The top's size: 45,125 synthesized cells against the size bar of 42,000 (1.5 times the locked 28,000).
  The total is about 162,000 cells against the plan's 114,000.
- Gate-level simulation, equivalence, crossings, power, IR drop, DRC and LVS, which need the routed
  databases.
- The project's own flat timing across the hierarchy and IR analysis, and the scan shift simulation on the
  final netlists (it has run on the placed ones).

Known weaknesses:
- Packets of one flow that arrive closer than one packet's scan time apart are queued on the lane chosen at
  arrival. Under fully shuffled traffic the rate fell to 7.87 bytes per cycle and the drain bound was missed
  (1,309 cycles). The specification states the spacing under which 8 bytes per cycle holds.
- Four mutants survive (the dispatcher's first free context of a full lane, the merge's round-robin start, the
  engine 3 read-back clock edge, the flow table's start-state load). Each was traced at the ports on every
  edge of all nine runs without a difference; `runs/index.rst` gives the reasons.
- The top's flow-table link lookup has only +40 ps at placement with ideal clocks.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off's lock, design, testbench, coverage and
mutant checks at both levels, the engine through global and detailed placement with its placement gate, the
floorplan and scan target check, the early sign-off of both levels, the bump map against its generator, and
the four-state reset and engine scan shift simulations with their broken inputs. It took 22 minutes in a fresh
clone with an empty HOME on this machine, against an aim of 20, of which the mutants take 7.

Stages rebuild from committed files and rerun when the content of their inputs changes:

    make engine-place        # synthesis, floorplan, macros, pins, grid, global and detailed placement
    make engine-abstract     # LEF and Liberty of the placed engine, one corner a session
    make top-place           # the top on the engine's abstract
    make ci                  # what CI runs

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
