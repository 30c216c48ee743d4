=======================
Niaouli-RXA design plan
=======================

Niaouli-RXA is the regex scanning accelerator of a multicore network processor, built in ASAP7 for a core
clock of 1.06 GHz (943 ps at SS, 0.63 V, 100 C). Packets arrive on a 64-bit AXI4-Stream with a flow ID, and
each flow is scanned by a hashed-transition automaton. The current state and the next byte pick one of 256
buckets of four rules, and the best rule that hits gives the next state, the next hash mask and, when enabled,
a report. The block is a top level holding four copies of one hardened engine partition. Its eight lanes,
two per engine, each scan one byte per cycle, which gives 8 bytes per cycle (68 Gb/s).

What the ports and registers do is given in the interface specification, and we do not repeat it here.

Levels and names
================

================  ==============  =================================================  ==============
Level             Module          Instances                                          Sign-off name
================  ==============  =================================================  ==============
Top               ``rxa_top``     one                                                ``rxa_top``
Engine partition  ``rxa_engine``  ``u_engine0`` (NW), ``u_engine1`` (NE),            ``rxa_engine``
                                  ``u_engine2`` (SW), ``u_engine3`` (SE)
================  ==============  =================================================  ==============

The top's own logic is split into a few units, and every SRAM, clock gate and synchronizer sits behind a
wrapper (``rxa_sram_256x64``, ``rxa_sram_256x32``, ``rxa_clock_gate``, ``rxa_sync``, ``rxa_reset_sync``).

=====================================  =================================================================
Unit                                   Work
=====================================  =================================================================
``rxa_ingress``                        registers the stream behind a skid buffer, marks first and last
                                       beats, drops null beats and empty packets
``rxa_dispatch``                       gives each packet a context and payload pages, links packets of a
                                       busy flow
``rxa_flow_table``                     four 256x32 macros holding the state of 1,024 flows
payload banks and feeders              one 256x64 macro per engine holding its packets, and the reader
                                       that sends their words to the engine
``rxa_apb_regs``, ``rxa_rule_load``    registers on ``pclk``, the rule handshake, rule writes and reads
                                       in the core
``rxa_merge``                          one eight-entry event queue per engine, round robin onto the
                                       report bus
=====================================  =================================================================

Data flow
=========

A packet takes the following path.

#. ``rxa_ingress`` registers each beat and marks the first and last beat of the packet.
#. At a first beat ``rxa_dispatch`` takes a free context on the engine and lane with the fewest busy contexts
   whose payload bank has a free page. While none is free, or while the core's copy of CTRL.ENABLE is 0, the
   first beat waits in the ingress with TREADY low. It waits outside the flow-table pipeline to avoid blocking
   the packet ends that free contexts.
#. The dispatcher looks the flow up in ``rxa_flow_table``. An idle flow starts at once, and a context start on
   ``cmd_`` carries the flow ID, state and hash mask to the engine. A packet of a busy flow is linked behind the
   flow's last context and starts when that context's packet end brings the state. One flow's packets are thus
   scanned in order while their payload is already buffered.
#. Each beat is written into its engine's payload bank, a pool of 32 pages of eight words handed out from a
   free-page bitmap. A context holds a chain of pages, so a long packet does not stop the stream while the
   bank has room.
#. The feeder beside each bank reads a started context's words out of its pages and sends them on ``pld_``,
   against two word credits per context that return on ``crd_``. A page is freed when its last word has been
   read.
#. Each lane scans one byte per cycle, round robin among its ready contexts.
#. Reports and packet ends leave the engine in one ordered event stream on ``evt_``, against eight credits.
   ``rxa_merge`` serves the four engines' queues round robin and drives reports onto ``rpt_``. It hands a
   packet end to the dispatcher only after every report ahead of it from that engine has left, so a flow's
   reports leave in byte order across its packets.
#. On a packet end the dispatcher frees the context and passes the state and mask to the flow's next linked
   context, or writes them to the flow table when there is none. Packet ends always enter the flow-table
   pipeline, whatever the stream is doing.

The flow table is indexed by flow ID bits 9:0 and interleaved over its four macros by bits 1:0. Each packet
costs one read and at most two writes, in one in-order read-modify-write pipeline with forwarding, and a
lookup always sees the last start or packet end of its index. An entry holds a valid bit, a busy bit, flow ID bits
15:10 as a tag, and either the state (12 bits) and hash mask (8 bits) of an idle flow or the last linked
context (7 bits: engine, lane, context) of a busy one. The two can share bits because a busy flow's state
lives in its context, and the entry then takes 28 of the 32 bits. A flow that finds no valid entry or another
tag starts in state 0 with mask 0xFF, and this holds when it is linked behind the previous flow of its index.
After a core reset a walk clears the table in 256 cycles, with TREADY low. The shortest packet that keeps 8
bytes per cycle is 32 bytes (the interface specification, section Throughput and latency).

Rules are loaded through APB. ``rxa_apb_regs`` hands each command to the core through a four-phase
request/acknowledge handshake whose data stays stable until the acknowledge returns. ``rxa_rule_load`` accepts
a command only while its own copy of ENABLE is 0 and the core is idle. It then writes the rule into every lane
of every engine at once on ``rule_``, reads one lane's copy back, or clears all 1,024 rules one index per
cycle, and returns accept or refuse with the acknowledge. Rule tables keep their contents through a core
reset, but the macros come up random, so the load sequence starts with a clear (the interface specification,
section Rule-table load sequence).

The lane pipeline
=================

The fixed loop is the heart of the engine. A byte enters the pipeline when its context is picked, and the
same context's next byte must be able to enter five cycles later, bucket read included. One flow therefore
scans at most one byte every 5 cycles (1.7 Gb/s), and a lane needs five ready contexts of its 16 to pick
every cycle.

==========  =====  =====================================================================================
Stage       Cycle  Work
==========  =====  =====================================================================================
S1 pick     t      round-robin pick of a ready context, which is marked in flight and reserves its event
                   entries
S2 fetch    t+1    read the context's state, hash mask and next byte into registers
S3 hash     t+2    compute the bucket and drive the address and enable of the lane's four rule macros
S4 compare  t+3    the macros read the bucket, and their outputs go straight into the four rule compares
                   and the priority select, whose result is registered
S5 update   t+4    write the next state and mask into the context store, push a report or packet end
                   into the event queue, clear the in-flight mark
S1 pick     t+5    the context can be picked again with its new state
==========  =====  =====================================================================================

A context is ready with at least one byte in hand, no byte in flight and an event entry reserved. An entry
can hold both a report and a packet end, because a hit with report enable on a packet's last byte gives both,
and they leave as two events, report first. A lane picks only while its engine's event queue has enough unreserved
entries, and no stage ever stalls mid-pipeline. An empty last word (TLAST with TKEEP = 0) stays in order behind
the context's earlier words and goes through the pipeline as a byte that makes no rule read. Its packet end
therefore follows the last real byte's update.

S4 is the critical stage. The macro's Liberty gives 218 ps from clock to output at TT, and with a 10% derate
for its typical-only view we take 240 ps. The four 64-bit read buses then run straight off the macro pins into
the compare, which is why the macros face it (see Floorplan).

===========================================================  ==========
S4 item                                                      ps
===========================================================  ==========
macro clock to output (218 x 1.1)                            240
wire from the macro pins to the compare                      20
compare, priority and select                                 330
path before setup (240 + 20 + 330)                           590
remaining of the 943 ps (943 - 590)                          353
setup uncertainty                                            30
5% OCV on the 590 ps path                                    30
setup of the capturing scan flop                             about 40
slack left for clock skew and growth (353 - 30 - 30 - 40)    about 250
===========================================================  ==========

S3 carries the hash, which is two XOR levels, the fan-out to four macros, the macros' 50 ps address setup and
the hold buffers that their 50 ps hold needs at FF. This budget is an estimate until routed timing replaces
it, because the 240 ps and 50 ps come from the kit's abstract SRAM model.

Memories
========

===================  =============  ==========  =====  =================================================
Macro                Size (um)      Area (um2)  Count  Use
===================  =============  ==========  =====  =================================================
``fakeram_256x64``   16.72 x 42.00  702.2       32     rule tables, 8 per engine, one per rule slot in
                                                       each lane
``fakeram_256x64``   16.72 x 42.00  702.2       4      payload banks at the top, one per engine
``fakeram7_256x32``  8.36 x 42.00   351.1       4      flow-state table at the top, 1,024 flows
===================  =============  ==========  =====  =================================================

Slot k of every bucket sits in macro k of the lane at address ``bucket``. All macro pins lie on M4 on the left
edge, and M1 to M4 are blocked over the macros. The wrappers keep the kit's pin names.

Sizing
======

``LANES`` (1 to 3) sizes the engine, and we plan for 2. The estimate is 25,000 cells and 8 macros per engine
and 14,000 cells and 8 macros at the top, which is 4 x 25,000 + 14,000 = 114,000 placed cells and 40 macros.
Cells are counted at the first synthesis, and ``LANES`` is then set to the value nearest the whole planned
size, its 40 macros and 8 bytes per cycle included. That is 2 unless the count is far off, because 1 lane
gives only 4 bytes per cycle and 3 lanes need 56 macros and a wider die. The measured count then corrects the
estimate, in this table and in the floorplan below. Synthesis keeps SLVT cells at no more than 32% of the cells.

The first synthesis at ``LANES`` = 2 (the run synth-1 in the run records) gave the counts below. The engine
is 17% over its estimate and stays at two lanes. The top is three times its estimate, because the flow table's
128-entry link table, the merge's event queues and the four page tables with their per-context read state are
storage that the data flow needs. The whole accelerator is therefore about 162,000 placed cells, not 114,000.
Cell areas leave out the macros.

==========================  ===============  ======  ===========================  ====================
Level                       Estimated cells  Macros  Cells at first synthesis     Cell area (um2)
==========================  ===============  ======  ===========================  ====================
``rxa_engine``, each        25,000           8       29,210                       4,152
``rxa_top``, own logic      14,000           8       43,657                       6,077
whole accelerator           114,000          40      160,497                      22,685
==========================  ===============  ======  ===========================  ====================

Clocks and modes
================

=========  =======  ========  =============  ===========  ===============================
Mode       ``clk``  ``pclk``  ``test_mode``  ``scan_en``  Port budget
=========  =======  ========  =============  ===========  ===============================
``func``   943 ps   4.0 ns    0              0            see Port budgets             
``shift``  10 ns    10 ns     1              1            2.0 ns on every port
=========  =======  ========  =============  ===========  ===============================

Setup is analysed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of setup and 8 ps of hold
uncertainty and 5% OCV. The engine has ``clk`` only. ``clk`` and ``pclk`` are asynchronous, and every
crossing between them passes through ``rxa_sync`` or the rule handshake, whose data stays stable from the
request until the acknowledge returns. Paths between the two clocks are therefore held to a maximum delay of
one ``clk`` period (943 ps), which lets the data settle before the request has passed its two synchronizer
stages, and hold is not checked between them.

``clk`` enters on the west edge and its tree drives the top's flops and the four engine clock pins. The
engine's own insertion delay is part of its abstract, and the top's tree is balanced against it at the
boundary registers. ``pclk`` enters on the north edge and drives only the APB side of ``rxa_apb_regs``.

Resets and synchronizers
------------------------

``rst_n`` and ``presetn`` are active low and asserted asynchronously. Each passes one ``rxa_reset_sync`` at
the top (``rst_n`` on ``clk``, ``presetn`` on ``pclk``), which asserts at once and releases after two edges.
Every other flop has a synchronous reset, or none if it holds only data. A synchronized reset is therefore
an ordinary signal, timed like data. The engines receive the synchronized core reset. With ``test_mode`` = 1
each synchronizer passes its pin straight through, which gives scan control of every reset.

The core's copy of ENABLE, the rule request and acknowledge, and STATUS.IDLE and STATUS.CORE_RESET each cross
through one ``rxa_sync``. A reset of one domain alone leaves the other working. The APB side refuses rule
commands while CORE_RESET is 1 and ends a waiting command with PSLVERR when it rises. At launch a command's
index, data and op are copied into command registers that have no reset, and a new request is raised only after
the old acknowledge has fallen, so an APB reset in mid-command leaves the command complete or without effect.
The effect of each reset alone is given in the interface specification, section Resets of one domain.

Clock gating
------------

``rxa_clock_gate`` wraps an ICG whose test enable is ``test_mode``. We gate each context's registers, the word
buffers and the queues. Because the resets are synchronous, a flop behind a closed gate would keep its old
value through a reset. Every gate's enable is therefore forced on while its domain's reset is asserted.

Scan
----

Scan is inserted by our own script after placement. It swaps each functional flop for an ``SDFHx*`` scan flop
and stitches the chains by location. Once the clock tree is built, each chain is stitched again in clock
order: its flops are grouped by leaf clock net and the groups follow each other in falling order of their
clock arrival, so that a scan link rarely needs a hold buffer. ASAP7 has no scan flop with an asynchronous reset, which is why only the
reset synchronizers have asynchronous flops, and they stay out of the chains. Chains never mix clock domains
and never end on a synchronizer's first stage. Each engine's chains go straight to top ports.

===============================  =====  ========  ================================
Chains                           Count  Clock     ``scan_in`` and ``scan_out`` bits
===============================  =====  ========  ================================
each engine ``u_engine<e>``      4      ``clk``   4e to 4e + 3
top core                         4      ``clk``   16 to 19
top APB                          1      ``pclk``  20
===============================  =====  ========  ================================

Floorplan
=========

We read the partition aspect of 1:1.4 as height to width, which is the flow's core aspect ratio of 0.71, and
the top's 1.2:1 as width to height. Both are then wider than tall, and four engines in a 2 x 2 cluster above a
band of top logic fill the die with little waste.

Engine
------

The core area follows from the cell area, the eight rule macros and the 52% starting utilization. At 25,000
cells and about 0.18 um2 per cell the cells take about 4,500 um2, so::

    core area = (4,500 + 8 x 702.2) / 0.52 = 10,118 / 0.52 = 19,460 um2
    width     = sqrt(19,460 / 0.71) = 165.5 um
    height    = 0.71 x 165.5 = 117.5 um

We round this to 165 x 118 um. The floorplan script sizes the core from the synthesized netlist, 4,311 um2
of cells and 5,618 um2 of macros, and sets a core of 164.0 x 116.6 um; it then swaps the flops for their
scan twins, which are 0.27 um wider, so the engine starts at 54.92% and misses the 52% target (the target
check measures it on the floorplan database). A core sized after the swap, 168.7 x 119.9 um at 51.95%,
failed the engine's sign-off on static IR drop (at clock buffers near x = 61.6 um) and on slew, so the engine keeps
the smaller core. Lane 0 takes
the west half and lane 1 the east half, mirrored. Each lane's four macros form two columns of two that face
each other. The outer column is flipped (MY) so its pins face east, and the inner column is unflipped so its
pins face west. The hash and compare sit in the channel between the columns, so every read bus runs straight
off its M4 pins into the compare. Two stacked macros take 84 of the 118 um of height, which leaves 34 um along
the south edge for the I/O registers and all the engine's pins, on M5. In each 82.5 um half the two macro
columns take 33.4 um, and the other 49 um hold the compare channel, the context store, the scheduler and the
word buffers. The engine is routed on M1 to M6, inside its core on the west, east and north: the 1.08 um
margins there carry obstructions on M1 to M6, so that the engine's layout ends at its core's edge on those
sides and the top may route through them. The engine's LEF leaves those obstructions out, so it is the same
from the engine's global route as from its detailed route. The south margin holds the pins.

Top
---

The cluster takes the north of the die, with channels of 12 um, the most allowed::

    cluster width  = 2 x 165 + 12 = 342 um
    cluster height = 2 x 118 + 12 = 248 um

The band below the cluster must be at least 62 um tall, because the PLL keep-out (60 x 60 um, no cells,
routing, straps or bumps) sits at its west end and we keep 2 um between it and the south-west engine. With
10 um along the north edge for the APB pins::

    height = 248 + 62 + 10 = 320 um
    width  = 1.2 x 320 = 384, so about 385 um

This first sum gave a die of about 385 x 320 um (123,200 um2), with 43 um of width beyond the cluster
split between the west and east edges, where the stream and report wires run between their pins and the
band, and a band of 385 x 62 - 60 x 60 = 20,270 um2 outside the keep-out. It assumed 14,000 top cells, and
synthesis gave three times as many (see Sizing). Routed at that size, with the band's logic placed at a
density of 0.60, the band could not be routed: the router's first pass left 15,996 of its 19,186
violations there, mostly on M2 and M3 (the run records, section Top band congestion). We therefore grew the
die by a tenth in each direction::

    die    = 419.04 x 349.92 um (146,630 um2), 1.198:1
    band   = 349.92 - 2 x 1.08 - 2 x 118.80 - 10.8 = 99.4 um
    strips = (419.04 - 2 x 166.16 - 11.99) / 2 = 37.4 um beside the cluster

and place the top's cells at a density of 0.45. The channel between the engine rows is 10.8 um (40 rows).
The one between the columns carries the band's nets to the north engines, and the router left every
violation that it could not clear at its edges, so it takes 11.988 um (222 sites), just under the cap. The band now has 419 x 99.4 - 60 x 60 = 38,050 um2 outside
the keep-out for about 7,000 um2 of placed cells and 83,200 um2 of macros and engines in all. Its eight SRAMs
stand in a row about 100 um wide (4 x 16.72 + 4 x 8.36).

From west to east the band holds the stream ingress next to the keep-out, the flow table and dispatcher, the
payload banks (those of the west engines under the west column, those of the east engines under the east
column), ``rxa_apb_regs`` and ``rxa_rule_load`` near the middle, and ``rxa_merge`` at the east end next to the
report pins. The stream pins are on the west edge just above the keep-out, the report pins on the east edge,
the APB pins on the north edge and the test pins on the south edge. APB reaches the band on M7 down the channel
between the engine columns. The top routes signals up to M7, and M8 and M9 carry power only. Nets from the
band to the north engines cross the south engines on M7, the only layer above the engines' obstructions.
The channel between the engine rows holds no cells at placement: logic placed there for the north engines'
pins was clocked from the band over the south engines, and the router took those clock nets the long way
round on M4 and M5. Tree and repair buffers may still use its rows later. The top's global route runs in CUGR, because FastRoute
gives a hardened block no capacity on the layer above its obstructions either (the run records, section Top
global route over the engines).

Boundary budget
---------------

Every engine port is registered on both sides of the boundary, so no engine port uses valid/ready. The 943 ps
period is split 40/60 between the levels::

    engine (pin to flop, flop to pin) = 0.40 x 943 = 377 ps
    top (its flop, wire and buffers)   = 0.60 x 943 = 566 ps

The engine's constraints put 566 ps of input and output delay on its ports, and it closes its 377 ps alone.
The longest top wire belongs to the north engines, which reach the band through about 140 um of M7 over the
south engine. With the kit's M7 figures of 12.5 ohm/um and 0.147 fF/um this is 1.75 kOhm and 21 fF, about
0.5 x 1.75 kOhm x 21 fF = 18 ps of wire delay, which leaves ample room in the 566 ps for the top's flop, a
repeater and the skew between the two clock trees. The flat timing across the hierarchy checks the sum.

Port budgets
------------

=====================================  =====  ==============  ======================
Interface                              Edge   External delay  Left inside the top
=====================================  =====  ==============  ======================
stream (``s_axis_*``), in and out      west   425 ps          943 - 425 = 518 ps
reports (``rpt_*``), in and out        east   330 ps          943 - 330 = 613 ps
APB (``apb_*``), in and out            north  2.0 ns          4.0 - 2.0 = 2.0 ns
every port in ``shift``                any    2.0 ns          10 - 2.0 = 8.0 ns
=====================================  =====  ==============  ======================

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF. The stream leaves the least time,
and its pins sit just above the keep-out, next to the ingress.

Power grid
==========

Supply enters only through VDD and VSS bumps on a 50 um pitch over the die, with none over the keep-out. The
rails alternate in both directions, so a bump's four nearest neighbours belong to the other rail and the
nearest bump of its own rail is on the diagonal, 50 x sqrt(2) = 71 um away. The grid is therefore heavy.
The bump map is a committed file, and sign-off takes its sources from it, on the straps under each pad.

======  ==========  ======  ===========================================================
Layer   Direction   Level   Use
======  ==========  ======  ===========================================================
M9      vertical    top     power only, near the 2 um maximum width, under the bumps
M8      horizontal  top     power only, near the 2 um maximum width
M7      vertical    top     power straps reaching the engine pins on M6, and signals
M6      horizontal  engine  power straps and the engine's power pins
M5      vertical    engine  power straps
M1, M2  along rows  both    standard-cell rails
======  ==========  ======  ===========================================================

Over each compare channel the engine straps leave free the M5 and M6 tracks that the compare needs. The
south-west engine and the west end of the band are fed from the north and east only, so their strap pitch is
set from our own IR analysis.

Peak power comes from the workload run's activity, with every bucket read hitting, a report on every sixteenth
byte, and all eight lanes and every macro at full rate. The macros count at 2.5 mW per 256x64 and 1.5 mW per
256x32 at full rate::

    engine = 8 x 2.5 = 20 mW
    top    = 4 x 2.5 + 4 x 1.5 = 16 mW
    total  = 36 x 2.5 + 4 x 1.5 = 96 mW

These figures replace the kit's placeholder, which is about 2.7 pJ per clock, or about 3 mW per macro at
1.06 GHz. Sign-off gets them through ``power.macro_mw``, with a run-time copy of each macro's Liberty whose
internal power is removed to avoid counting the placeholder as well. They are estimates on abstract models.

Static IR drop must be at most 3% per rail at 1.25 times peak power. The drop is linear in the current, and
the levels' drops add, so we share out the limit as follows::

    at peak power = 3% / 1.25 = 2.4%
    top (bumps to partition pins and top cells) = 2.0%
    engine (its pins to its cells and macros)    = 0.4%
    sum = 2.0% + 0.4% = 2.4%

The engine's grid is short and dense and needs little of the limit, while the top, fed from same-rail bumps
71 um apart, gets the rest. Our own flat analysis, with the partition grids included, checks 3% at 1.25 times peak
directly.

Verification
============

The interface specification and a reference model come before the RTL. The top-level testbench loads rules
through APB, drives the stream and checks every report against the model. The engines are tested where they
stand, through the top's testbench, and the RAM models start with random contents. A run is chosen with
``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
   * - ``workload``
     - 3,200 back-to-back 64-byte packets over 64 flows, each flow's packets at least one packet's scan time
       apart, every bucket read hitting and a report on every sixteenth byte. It prints
       ``FIGURE bytes_per_cycle`` (payload bytes over the cycles from the first to the last beat) and fails
       below 8, or when the last report leaves more than 5 x 64 + 128 = 448 cycles after the last beat. Its
       activity gives the peak power.
   * - ``short``
     - 32-byte packets, the shortest full-rate length, at 8 bytes per cycle and within 5 x 32 + 128 cycles
   * - ``mixed``
     - back-to-back packets of one flow, packets of 1,500 bytes among short ones, ragged beats and gaps,
       ``rpt_ready`` toggling
   * - ``backpressure``
     - ``rpt_ready`` low for long stretches while every byte reports, 200 flows against 128 contexts, then
       released, and a match on a packet's last byte with the event queue nearly full
   * - ``nullbeats``
     - beats with TKEEP = 0, empty TLAST words after a full beat, empty packets, non-contiguous TKEEP, and a
       new flow on a used flow-table index, both after the old flow ended and while it is in flight
   * - ``core_reset``
     - core reset alone in mid-traffic, rule commands during the reset, across it and right after it, and
       stream and APB access in the first cycle after it
   * - ``apb_reset``
     - APB reset alone during a rule write at eight delays, and in mid-packet, with an access in the first
       cycle after it
   * - ``enable``
     - ENABLE cleared in mid-packet, a rule write right after it with traffic in flight, register and PSLVERR
       rules
   * - ``rules``
     - the load sequence with its clear on random macro contents, random rules read back, priorities and
       wildcard masks against the model, then a second rule set

=====================================  ====================================================================
Check                                  Passes when
=====================================  ====================================================================
testbench, mutants, coverage           sign-off passes them on the RTL, and the testbench also on the
                                       netlists, with ``workload`` at 8 bytes per cycle on the final
                                       netlists
gate simulation                        ``core_reset`` passes on the netlist from random and from all-ones
                                       starting values
scan shift simulation                  a pattern passes through each of the 21 chains in ``shift``,
                                       allowing for inversion
four-state reset simulation (Icarus)   no control output is unknown after both resets
flat timing                            paths across the engine boundary meet setup and hold in both modes
                                       at SS and FF
IR analysis                            the flat drop at 1.25 times peak power is at most 3% on VDD and on
                                       VSS
=====================================  ====================================================================

Sign-off itself covers equivalence, clock-domain crossings, timing with extracted parasitics, port budgets,
electrical rules, placement and routing, the power grid, IR drop, DRC and LVS. A check that cannot run fails.

Die outline
===========

We propose a die of 419.04 x 349.92 um (146,630 um2) for ``rxa_top``, holding four engines of
166.16 x 118.80 um each. It replaces the first proposal of 384.48 x 320.76 um (123,325 um2), whose band
could not be routed (see Top, above). After routing the top's core is 62.9% used counting the engines and
SRAMs, and the top's own 52,956 cells take 7,989 um2 (the top's route-5 in the run records). Five router
passes clear the band and leave 108 violations, 92 of them in the 10.8 um channel between the engine
columns, which carries the band's nets to the north engines. The requirements cap a channel between
partitions at 12 um, so that channel can grow by 1.2 um at most, and the die's width does not hinge on it;
the top's flow instead buffers the long nets and clock nets that cross it, on their global routes (the run
records, section Top global route on its own parasitics). The outline is not final until the top routes
clean. The bump-free corner over the PLL keep-out is where the static drop is
worst (see the README), so a smaller die would not help the grid either.

RTL freeze
==========

The RTL is frozen at commit ea43428. It changes only the top's rule loader against the first freeze
(7b2f93c), to mend three rule-command faults that failing bench runs found (rule_clear_stale,
rule_write_core_reset and rule_apb_reset_clear); the engine's RTL is that of the first freeze. An RTL change
needs a reason from a report, a review or a failing test, named in its commit.

Status
======

Measured figures are recorded in runs/ and in the README.
