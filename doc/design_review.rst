=========================
Niaouli-RXA design review
=========================

Each row below is a fault of the first plan, shown by a concrete case worked through it. The design plan and
the interface specification carry the fixes. Names such as ``workload`` are testbench runs, chosen with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two packets of one flow arrive back to back. The first fills its context's eight-word ring, the second
       is appended to the same context, and TREADY falls for the whole stream for about 240 cycles while that
       context drains at one byte per 5 cycles. Any packet over 80 bytes did the same.
     - high
     - Every packet gets its own context. A later packet of a busy flow is linked behind the flow's last
       context and starts with the state that its packet end brings. Each payload bank is a pool of 32 pages
       of eight words with a free-page bitmap, so a long packet does not stop the stream while its bank has
       room.
     - ``mixed``, with reports checked against the model and TREADY duty checked
   * - O2
     - The second packet's only word is already in the engine when the first packet's end arrives. The old
       rule freed the context because its ring was empty, and the second packet was then scanned under another
       flow or with a skipped state.
     - high
     - Gone with O1, since a context holds one packet and is freed on its own packet end.
     - ``mixed``
   * - O3
     - An event queue has four free entries and four bytes are in flight. The rule "stop while free entries
       are fewer than bytes in flight" still picks a fifth byte, whose report finds the queue full at S5.
     - high
     - A pick reserves its event entries, and a lane picks only while enough unreserved entries are left.
     - ``backpressure``, with an assertion that no report is lost
   * - O4
     - Back-to-back 8-byte packets need three flow-table operations each, which allows one packet every 3
       cycles at best.
     - medium
     - The four flow-table macros are interleaved by flow ID, and the interface specification gives 32 bytes
       as the shortest packet that sustains 8 bytes per cycle.
     - ``short``
   * - O5
     - A packet end freed its context while the packet's last report still waited in the merge. The flow's
       next packet started on another engine, and its report at offset 0 left before the earlier one at offset
       62.
     - medium
     - Reports and packet ends share one ordered event stream per engine. The merge passes a packet end to the
       dispatcher only after the reports ahead of it have left, so a flow's reports leave in byte order across
       packets.
     - ``backpressure``, checking each flow's byte order with ``rpt_ready`` toggling
   * - L1
     - A core reset alone in mid-traffic. Flops behind clock gates whose enables were held low by the reset
       got no clock edge and kept stale valid bits and counts.
     - high
     - Every clock gate's enable is forced on while its domain's reset is asserted.
     - ``core_reset`` on RTL, on the netlist from random and from all-ones starts, and the four-state reset
       simulation
   * - L2
     - The report and packet-end buses used valid/ready across a boundary registered on both sides. The engine
       saw ready fall two cycles late and sent up to four transfers into one register.
     - high
     - No engine port uses valid/ready. Events go against credits into an eight-entry queue per engine at the
       top.
     - ``backpressure``, with an assertion on queue overflow at the top
   * - L3
     - A TLAST beat with TKEEP = 0 left a word that no pick would consume. Its context never ended, and once
       its ring was full TREADY stayed low for good.
     - high
     - The ingress drops null beats except one with TLAST, and drops an empty packet whole. An empty last word
       is retired with its credit and packet end (see C2 for its order).
     - ``nullbeats``
   * - L4
     - All 128 contexts are busy and ``rpt_ready`` is low. A new flow's first beat waited inside the in-order
       flow-table pipeline, and the packet ends that would free contexts waited behind it, a hang that
       outlived the backpressure.
     - high
     - The wait for a free context or page happens in the ingress, outside the pipeline. Packet ends always
       enter the pipeline.
     - ``backpressure``
   * - L5
     - Software cleared ENABLE and wrote a rule two ``pclk`` cycles later. The APB side's stale copy of IDLE
       let the write through while a packet was being scanned, and it collided with the lanes' single-port
       reads. A rule command during a core reset was also accepted.
     - high
     - The core decides accept or refuse against its own ENABLE and idle state and returns the answer with the
       acknowledge, with PSLVERR on a refusal. The APB side refuses while the core is in reset, and ends a
       waiting command with PSLVERR when the core reset asserts.
     - ``enable`` (write right after clearing ENABLE, traffic in flight), ``core_reset`` (commands during
       and in the first cycle after the reset), ``apb_reset`` (APB reset alone during a rule write)
   * - B1
     - ``LANES`` chosen by cell count alone. One lane gives 4 bytes per cycle, and three lanes need 12 rule
       macros per engine (56 in all) and a cluster at least 386 um wide.
     - high
     - ``LANES`` is set to the value nearest the whole planned size, 40 macros and 8 bytes per cycle included,
       which is 2 unless the count is far off. The count then corrects the estimate.
     - first-synthesis cell count, recorded in runs/ and in the design plan, section Sizing
   * - B2
     - The plan added the 2.5 and 1.5 mW per macro to the kit's Liberty macro power, which is already about
       3 mW at this clock. That gives about 215 mW of macros where the requirements give 96 mW.
     - high
     - The requirements' figures replace the placeholder, through ``power.macro_mw`` and a run-time Liberty copy
       without internal power. The sign-off limits no longer add macro power.
     - sign-off power and IR at both levels, with the macro power shown in the run record
   * - B3
     - A split of 1.8% for the top and 0.6% for the engine left the top, fed from alternating bumps, almost no
       margin, while an engine's own drop is typically about 0.2%.
     - medium
     - Top 2.0% and engine 0.4% at peak, 2.4% in all, which is 3% at 1.25 times peak. The sources are the
       straps under each pad.
     - sign-off IR at both levels, and our own flat IR analysis at 1.25 times peak
   * - B4
     - ``FIGURE bytes_per_cycle`` counted accepted bytes, and about 10 KB of buffering would let a scanner
       running at 95% show 8.0 for 25,600 cycles.
     - high
     - The sustained phase has at least 3,200 packets, and the run also fails when the last report leaves more
       than one packet's scan plus the pipeline (5 x L + 128 cycles) after the last beat.
     - ``workload`` on the RTL and on the final netlists
   * - B5
     - The loop used all five cycles with a nearly empty read stage and a crowded hash stage, about 785 ps
       with hold buffers and macro setup.
     - medium
     - The stages are rebalanced into pick, fetch, hash, read-and-compare straight from the macro outputs, and
       update. The critical stage is about 590 ps of 943 before setup, uncertainty and derate.
     - engine timing at SS after placement with scan, clock gates, OCV and uncertainty, S4 within 5% of the
       period (47 ps), then routed sign-off timing

Further cases
=============

Six more cases were found by reading the plan, and their fixes are in the design plan and the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A flow ends, and a new flow whose ID differs only in bits 15:10 arrives on the same flow-table index.
       It inherits the old flow's state and mask and scans under the wrong automaton state.
     - high
     - The entry holds flow ID bits 15:10 as a 6-bit tag. On a mismatch the packet starts in state 0 with mask
       0xFF, also when it is linked behind the old flow's last packet.
     - ``nullbeats``
   * - C2
     - An empty TLAST word retired on arrival ends the packet while its earlier bytes are still waiting, so the
       packet end carries a stale state and the remaining bytes are scanned in a context that is already free.
     - high
     - The empty word stays in order behind the context's earlier words and is retired as a byte that makes no
       rule read.
     - ``nullbeats``
   * - C3
     - A packet's last byte hits a rule with report enable. It needs a report and a packet end, but only one
       event entry was reserved at the pick, so the second finds the queue full at S5.
     - high
     - One event-queue entry holds both a report and a packet end, and leaves as two events, report first.
     - ``backpressure``
   * - C4
     - Software clears ENABLE while a packet is half accepted. The rest of the packet is refused, the core
       never becomes idle, and every rule load is refused from then on.
     - high
     - ENABLE is checked only at a packet's first beat, and a started packet is taken through TLAST.
     - ``enable``
   * - C5
     - Rule macros come up with random contents and no reset clears them, so a rule that was never written
       can be valid and hit.
     - high
     - A clear command (RULE_CMD = 3) writes valid = 0 to every rule and is part of the load sequence. The
       testbench's RAM models start random.
     - ``rules``
   * - C6
     - An APB reset during a rule write returns RULE_ADDR and the write data to 0 while the core may still be
       sampling them, so another rule is written.
     - medium
     - The command registers that the core samples are not reset by ``presetn``, and a new request is raised
       only after the old acknowledge has fallen. An interrupted command completes intact or has no effect.
     - ``apb_reset``
   * - P1
     - The top's first floorplan (384.48 x 320.76 um, band 70.2 um) held three times the planned top logic.
       Placed at a density of 0.60 and routed, the band kept 15,996 of the 19,186 violations of the router's
       first pass, mostly on M2 and M3. Logic in the channel between the engine rows was clocked from the band
       over the south engines, and one leaf net routed 450 um round them cost 370 to 420 ps at SS.
     - high
     - The die grows to 419.04 x 349.92 um (band 99.4 um) and the top places at a density of 0.45. The channel
       between the engine rows holds no cells at placement.
     - the top's routing and timing in sign-off
