=============================
Niaouli-RXA interface
=============================

Niaouli-RXA scans packets for patterns with a hashed-transition automaton. Packets arrive on a 64-bit
AXI4-Stream, each packet is scanned one byte at a time under its flow's automaton state, and every rule hit
that has report enable set leaves as a report on a valid/ready bus. Rules are loaded through an APB slave on
its own clock. This document gives everything that can be seen at the ports and registers of ``rxa_top`` and
of the hardened partition ``rxa_engine``, and is the reference for the testbench and the reference model.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - core clock, 943 ps (1.06 GHz) in function, 10 ns in scan shift
   * - ``rst_n``
     - core reset, active low, asynchronous assertion, synchronized to ``clk`` inside
   * - ``pclk``
     - APB clock, 4.0 ns, asynchronous to ``clk``; 10 ns in scan shift
   * - ``presetn``
     - APB reset, active low, asynchronous assertion, synchronized to ``pclk`` inside

Every register behind a reset is cleared synchronously, two clock edges after the reset pin falls at the
latest. The reset lasts at least four cycles of its clock. ``test_mode`` = 1 bypasses both reset
synchronizers and turns every clock gate on.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``s_axis_tdata``
     - in
     - 64
     - west
     - payload, byte k on bits 8k+7:8k, byte 0 first in packet order
   * - ``s_axis_tkeep``
     - in
     - 8
     - west
     - byte enables, contiguous from bit 0
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 16
     - west
     - flow ID, read on the first beat of a packet only
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat accepted when ``tvalid`` and ``tready`` are both 1 at a rising ``clk`` edge
   * - ``rpt_valid``
     - out
     - 1
     - east
     - report valid; the report is held until accepted
   * - ``rpt_flow``
     - out
     - 16
     - east
     - flow ID of the packet that matched
   * - ``rpt_offset``
     - out
     - 16
     - east
     - position of the matching byte in its packet, from 0, modulo 65,536
   * - ``rpt_id``
     - out
     - 10
     - east
     - report ID of the rule that hit
   * - ``rpt_ready``
     - in
     - 1
     - east
     - report accepted when ``rpt_valid`` and ``rpt_ready`` are both 1
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - APB control (AMBA APB3)
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - read data, valid in the last access cycle
   * - ``apb_pready``
     - out
     - 1
     - north
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - error response, valid in the last access cycle
   * - ``test_mode``
     - in
     - 1
     - south
     - 0 in function; 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     - south
     - scan chains (see Scan)

Packets and flows
=================

A packet is a run of accepted beats ending with ``tlast``. The flow ID is ``tuser`` on its first beat, even
one with ``tkeep`` = 0. A beat
carries ``popcount(tkeep)`` bytes, taken from byte 0 upward. A non-contiguous ``tkeep`` is a protocol error,
and the design then takes the bytes below the lowest zero bit of ``tkeep``.

* A beat with ``tkeep`` = 0 and ``tlast`` = 0 is accepted and dropped.
* A beat with ``tkeep`` = 0 and ``tlast`` = 1 ends its packet and carries no byte.
* A packet with no bytes at all is dropped whole: it takes no context, changes no flow state and gives no
  report.

The flow-state table holds 1,024 entries indexed by flow ID bits 9:0. The system must keep at most one live
flow for each index, where a flow is live from its first packet's first beat until its last packet's last
beat. Each entry also holds flow ID bits 15:10 as a tag. A packet whose flow finds no valid entry, or an
entry with another tag, starts in state 0 with hash mask 0xFF. A core reset clears every entry.

Scanning
========

Each packet is scanned byte by byte in order under its flow's state (12 bits) and hash mask (8 bits).

Hash
----

For state ``s`` and byte ``b`` with hash mask ``m``::

    bucket[7:0] = s[7:0] ^ {s[11:8], s[11:8]} ^ (b & m)

Rule index = bucket x 4 + slot. Slot k of every bucket lies in the lane's rule macro k at address
``bucket``.

Rule word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:59
     - priority (higher wins)
   * - 58:47
     - state tag
   * - 46:39
     - byte value
   * - 38:31
     - byte mask (1 = compare this bit)
   * - 30:19
     - next state
   * - 18:11
     - next hash mask
   * - 10
     - report enable
   * - 9:0
     - report ID

A rule hits when valid = 1, state tag = ``s``, and ``((b ^ byte value) & byte mask) == 0``. Of the four
rules of the bucket, the hit with the highest priority wins, and among equal priorities the lowest slot wins.
The winner gives the next state and next hash mask, and a report (flow ID, the byte's offset, report ID) when
its report enable is set. With no hit, state and mask stay as they are and no report is made.

Ordering
--------

* Packets of one flow are scanned one after another in arrival order. A packet starts with the state and
  mask that the flow's previous packet ended with. Packets of different flows are scanned in parallel.
* Reports of one flow leave on ``rpt_`` in byte order, across its packets as well.
* The order of reports of different flows is free.
* A packet end reaches the flow table only after every report of that packet has been accepted on ``rpt_``.
  The flow table is a read-modify-write pipeline with forwarding, so a lookup always sees the last packet
  start and packet end of its index that entered the pipeline before it.
* A packet of a second flow on the same index, arriving while the first flow's packet is still in flight,
  waits for that packet's end and then starts in state 0 with mask 0xFF.

Throughput and latency
----------------------

Each of the 8 lanes (4 engines x 2) scans one byte per cycle, so the accelerator sustains 8 bytes per cycle.
One flow scans at most one byte every 5 cycles, which is the fixed loop of the lane pipeline. The stream is
accepted at 8 bytes per cycle, with ``rpt_ready`` held at 1 and at most one report per 16 bytes, when packets
of one length L, from 32 to 256 bytes, come from 64 flows in rounds: each round sends one packet of every
flow, in an order that changes from round to round only inside fixed windows of 24 places (8 places at L =
32). In such a sustained run the last report leaves at most 5 x L + 128 cycles after the last beat was
accepted when L is 48 bytes or more, and at most 10 x L + 128 cycles below 48 bytes: at those lengths a flow's
next packet can arrive while its previous one is still being scanned, and then waits for it. Other traffic is
scanned in order too, but neither figure is guaranteed, because a packet's lane is chosen when its first beat
arrives: packets in random order that keep each flow's packets 5 x L cycles apart, lengths that differ from
packet to packet, and packets over 256 bytes, which fill the payload banks, all fall short of 8 bytes per
cycle.

Back-pressure
-------------

``s_axis_tready`` is 0 while a beat cannot be taken: during a core reset and the flow-table clear that follows
it, while a first beat waits for a free context on a lane whose payload bank has a free page, while a later
beat waits for a free page in its bank, and at a first beat while the core's copy of CTRL.ENABLE is 0. That
copy follows the register through a two-stage synchronizer, so a first beat offered within four ``clk``
cycles after the ``pclk`` edge that ends a write to CTRL may still be taken under the old value. ENABLE
is checked only at a packet's first beat, so a packet that has started is taken through ``tlast`` even after
ENABLE is cleared. Every payload bank has 32 pages of 8 words, and a page is freed when its last word has been
read for scanning.

``rpt_ready`` = 0 stops reports without losing any. The engines then stop picking bytes once their event
queues are reserved, the payload banks fill, and ``s_axis_tready`` falls.

Registers
=========

All registers are 32 bits wide on ``pclk``. An access to an unmapped address, a write to a read-only
register and a read of RULE_CMD end with PSLVERR = 1 and change nothing. Every access ends in the first
access cycle (no wait state), except a write to RULE_CMD and an access that starts within two ``pclk`` cycles
of ``presetn`` rising, which waits for the reset synchronizer to release (at most two wait states). Bits
that no field names read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE: packets may start
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0002 during a core reset
     - bit 0 IDLE (core idle); bit 1 CORE_RESET (core reset asserted); both follow the core within 7
       ``pclk`` cycles
   * - 0x008
     - RULE_ADDR
     - RW
     - 0
     - bits 9:0 INDEX; bit 10 LANE and bits 12:11 ENGINE (readback only)
   * - 0x00C
     - RULE_WDATA_LO
     - RW
     - 0
     - rule bits 31:0
   * - 0x010
     - RULE_WDATA_HI
     - RW
     - 0
     - rule bits 63:32
   * - 0x014
     - RULE_CMD
     - WO
     - none
     - bits 1:0 OP: 1 writes the rule, 2 reads it back, 3 clears every rule; 0 is refused with PSLVERR in
       the first access cycle
   * - 0x018
     - RULE_RDATA_LO
     - RO
     - 0
     - bits 31:0 of the last rule read back
   * - 0x01C
     - RULE_RDATA_HI
     - RO
     - 0
     - bits 63:32 of the last rule read back

The core is idle when no packet is partly accepted, no context is busy in any engine, every event queue and the
report output are empty, and the flow-table clear has ended.

Rule commands
-------------

A write to RULE_CMD hands RULE_ADDR, the write data and OP across to the core through a four-phase
request/acknowledge handshake, and holds PREADY at 0 until the answer returns: at most 8 wait states for a
write, 9 for a read and 250 for a clear.
The core accepts the command only while its own copy of ENABLE is 0 and it is idle. An accepted write stores
the rule in both lanes of all four engines in the same cycle. An accepted read takes the rule at INDEX from
the lane and engine that RULE_ADDR names, and returns it in RULE_RDATA_LO and RULE_RDATA_HI. An accepted
clear writes 0 (valid = 0) to all 1,024 indexes of every lane, one index per cycle, and answers when the last
one is written. A write or a clear answers only once its last write has reached the rule macros. A refused
command ends with PSLVERR = 1 and changes nothing. A new command is launched only after the previous
acknowledge has fallen, and the core takes it only once the previous command has ended.

Because the core decides, a rule command never collides with scanning, and software sees a refusal rather
than a corrupted table.

Rule-table load sequence
------------------------

1. Write CTRL = 0.
2. Read STATUS until IDLE = 1.
3. Write RULE_CMD = 3 to clear every rule, and check that PSLVERR is 0. This is needed after power-up,
   because the rule macros come up with random contents and no reset clears them.
4. For every rule: write RULE_ADDR, RULE_WDATA_LO and RULE_WDATA_HI, then RULE_CMD = 1, and check that PSLVERR
   is 0.
5. Optionally read rules back with RULE_CMD = 2.
6. Write CTRL = 1.

A command that ends with PSLVERR is issued again once the reason is gone.

Resets of one domain
====================

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - Every packet, context, payload page, event and report in flight is lost. ``s_axis_tready`` and
       ``rpt_valid`` are 0 during the reset. After it the flow table is cleared in 256 cycles, with
       ``s_axis_tready`` at 0; a first beat that waits is taken at the 260th ``clk`` edge after ``rst_n``
       rises (the 261st when its synchronizer takes a cycle more) and starts a packet. Rule tables keep their
       contents. The APB registers keep their values, so traffic restarts on its own when ENABLE is 1.
       STATUS.CORE_RESET is 1 during the reset. A rule command issued while the core is in reset is refused
       at once. One that is waiting when the reset asserts ends with PSLVERR and may have taken effect, a
       clear in part, unless the core's answer was already crossing back (about the last four ``pclk``
       cycles of the command), in which case that answer stands and the command took effect.
   * - ``presetn`` alone
     - CTRL, RULE_ADDR, the write data and the read data return to 0, and ``apb_pready`` is 0 from the
       second ``pclk`` edge of the reset. The core sees ENABLE fall, so packets that have started finish and no new packet starts. A rule
       command that was launched either completes intact or has no effect, because the handshake's command
       registers are not reset and the core ends a command whose request fell without answering it. A
       command issued after the reset waits until the core has ended the old one, up to a whole clear.

An access in the first cycle after either reset ends is served normally.

Scan
====

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - 4e + c (e = 0 to 3, c = 0 to 3)
     - chain c of engine ``u_engine<e>``
   * - 16 to 19
     - top core chains, ``clk``
   * - 20
     - APB chain, ``pclk``

Scan flops have inverting outputs in ASAP7, so a chain may invert. In shift mode ``test_mode`` and
``scan_en`` are 1 and both clocks run at 10 ns.

Engine partition
================

``rxa_engine`` holds two lanes of 16 contexts each and their rule tables (8 macros). Every port is registered
close to its pin on both sides of the boundary, so no port uses valid/ready: the engine always takes
``cmd_``, ``pld_`` and ``rule_``, and sends events against credits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronized reset
   * - ``cmd_valid``
     - in
     - 1
     - context start
   * - ``cmd_ctx``
     - in
     - 5
     - bit 4 lane, bits 3:0 context
   * - ``cmd_flow``, ``cmd_state``, ``cmd_mask``
     - in
     - 16, 12, 8
     - flow ID, start state, start hash mask
   * - ``pld_valid``, ``pld_ctx``
     - in
     - 1, 5
     - one payload word for a started context
   * - ``pld_data``, ``pld_count``, ``pld_last``
     - in
     - 64, 4, 1
     - bytes (byte 0 on bits 7:0), byte count 0 to 8, last word of the packet
   * - ``crd_valid``, ``crd_ctx``
     - out
     - 1, 5
     - one word credit returned for the context
   * - ``evt_valid``, ``evt_end``, ``evt_ctx``
     - out
     - 1, 1, 5
     - one event; ``evt_end`` 0 is a report, 1 a packet end
   * - ``evt_flow``, ``evt_offset``, ``evt_id``
     - out
     - 16, 16, 10
     - report: flow, byte offset, report ID; packet end: flow, byte count of the packet, 0
   * - ``evt_state``, ``evt_mask``
     - out
     - 12, 8
     - packet end: the state and mask after the last byte
   * - ``evt_credit``
     - in
     - 1
     - one event credit returned
   * - ``rule_valid``, ``rule_write``, ``rule_lane``
     - in
     - 1 each
     - rule command; a write goes to both lanes, a read to ``rule_lane``
   * - ``rule_index``, ``rule_wdata``
     - in
     - 10, 64
     - rule index and rule word
   * - ``rule_rvalid``, ``rule_rdata``
     - out
     - 1, 64
     - read data, exactly 4 cycles after the read's ``rule_valid``
   * - ``stat_idle``
     - out
     - 1
     - no context busy, event queue and credit return empty
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - scan test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

Rules for the top:

* ``cmd_`` for a context is sent only while the engine has that context free, which is from reset and from
  the cycle after its packet end was sent on ``evt_``.
* ``pld_`` for a context is sent only after its ``cmd_`` (at least one cycle later), and at most two words are
  outstanding per context: a context starts with two credits, each word costs one, and each ``crd_`` returns
  one. The last word carries ``pld_last``, and may have a count of 0.
* After reset the engine holds 8 event credits. Each ``evt_valid`` costs one, and each ``evt_credit`` returns
  one.
* ``rule_valid`` is sent only while the engine is idle.

An empty last word stays in order behind the context's earlier words and is retired as a byte that makes no
rule read. A packet end therefore always follows the last byte's update. The event-queue entry that a pick
reserves holds both a report and a packet end, because a packet's last byte can give both. They leave as two
events, report first, each costing one event credit. Every ``crd_`` of a packet is sent before its packet
end, so a credit never reaches a context that the top has already started again.
