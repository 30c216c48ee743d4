// Top-level self-checking testbench of rxa_top
`timescale 1ns/1ps

module rxa_tb;

  import rxa_model_pkg::*;

  // Register map
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] RULE_ADDR     = 12'h008;
  localparam logic [11:0] RULE_WDATA_LO = 12'h00C;
  localparam logic [11:0] RULE_WDATA_HI = 12'h010;
  localparam logic [11:0] RULE_CMD      = 12'h014;
  localparam logic [11:0] RULE_RDATA_LO = 12'h018;
  localparam logic [11:0] RULE_RDATA_HI = 12'h01C;

  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;
  localparam int OP_CLEAR = 3;

  localparam int APB_WAIT_LIMIT = 2000;
  localparam int CLEAR_CYCLES   = 256;
  localparam int CLEAR_SLACK    = 32;
  localparam int SHUFFLE_WINDOW = 24;

  // rpt_ready patterns
  localparam int RPT_ON       = 0;
  localparam int RPT_OFF      = 1;
  localparam int RPT_RANDOM   = 2;
  localparam int RPT_PULSE    = 3;
  localparam int RPT_SCHEDULE = 4;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [15:0] user;
    int          gap;
  } beat_t;

  typedef struct {
    int          index;
    logic [63:0] word;
  } indexed_rule_t;

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    int          serial;
  } apb_request_t;

  class packet_c;
    logic [15:0] flow;
    logic [7:0]  data [$];
    beat_t       beats [$];
    int          serial;
    int          beats_accepted;
    longint      start_cycle;
    longint      end_cycle;
    function new();
      beats_accepted = 0;
      start_cycle = -1;
      end_cycle = -1;
    endfunction
  endclass

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic [15:0] s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;

  // The driver methods set these and the stream process copies them to the ports with nonblocking
  // assignments. Verilator did not always re-evaluate the design's logic after a port was written from
  // inside a class method at the falling edge, so the design sampled stale values at the next rising edge.
  logic [63:0] stream_tdata = '0;
  logic [7:0]  stream_tkeep = '0;
  logic        stream_tlast = 1'b0;
  logic [15:0] stream_tuser = '0;
  logic        stream_tvalid = 1'b0;

  wire         rpt_valid;
  wire  [15:0] rpt_flow;
  wire  [15:0] rpt_offset;
  wire  [9:0]  rpt_id;
  logic        rpt_ready = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  wire  [20:0] scan_out;

  rxa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .rpt_valid     (rpt_valid),
    .rpt_flow      (rpt_flow),
    .rpt_offset    (rpt_offset),
    .rpt_id        (rpt_id),
    .rpt_ready     (rpt_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  real period_ns = 0.943;
  real clk_high_ns;
  real clk_low_ns;

  // Run state
  string       test_name = "workload";
  rxa_model    model;
  logic [31:0] random_state = 32'h1234_5678;
  longint      cycle = 0;
  longint      pcycle = 0;
  longint      cycle_limit = 400000;
  int          error_count = 0;
  int          check_count = 0;
  int          printed_errors = 0;

  // Outputs are judged only once the first reset has acted
  bit          checks_armed = 1'b0;

  // One flow can be traced with +trace_flow=ID (hex), and the ports with +trace_from=CYCLE +trace_to=CYCLE
  bit          trace_enable = 1'b0;
  logic [15:0] trace_flow = '0;
  longint      trace_from = -1;
  longint      trace_to = -1;

  // Expected reports per flow, from the model
  report_t     expected [int][$];
  report_t     received [int][$];
  bit          logging = 1'b0;
  int          outstanding = 0;
  int          reports_received = 0;
  int          reports_lost_to_reset = 0;
  int          report_errors = 0;
  longint      last_report_cycle = 0;
  realtime     last_report_time = 0;

  // Stream driver
  packet_c     send_q [$];
  packet_c     current;
  int          beat_index = 0;
  int          gap_left = 0;
  bit          presented = 1'b0;
  bit          stream_halt = 1'b0;
  int          packet_serial = 0;
  int          packets_started = 0;
  int          packets_done = 0;
  longint      beats_accepted = 0;
  longint      bytes_accepted = 0;
  longint      first_beat_cycle = -1;
  realtime     first_beat_time = 0;
  longint      last_beat_cycle = -1;
  longint      valid_cycles = 0;
  longint      stall_cycles = 0;

  // Core reset tracking
  int          core_reset_edges = 0;
  bit          reset_flushed = 1'b0;
  longint      since_core_release = 0;
  longint      first_accept_after_release = -1;

  // rpt_ready
  int          rpt_mode = RPT_OFF;
  int          rpt_percent = 50;
  int          rpt_period = 10;
  int          rpt_low_cycles = 1000;
  int          rpt_high_cycles = 100;

  // Port monitors
  bit          hold_armed = 1'b0;
  logic [41:0] held_report = '0;
  int          hold_errors = 0;
  int          reset_port_errors = 0;
  int          clear_window_errors = 0;

  // APB master
  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ENABLE = 2;
  localparam int APB_ACCESS = 3;

  apb_request_t apb_requests [$];
  apb_request_t apb_current;
  int           apb_state = APB_IDLE;
  int           apb_serial = 0;
  int           apb_done_serial = 0;
  logic [31:0]  apb_done_rdata = '0;
  logic         apb_done_slverr = 1'b0;
  int           apb_done_waits = 0;
  bit           apb_done_aborted = 1'b0;
  int           apb_waits = 0;
  event         apb_done;
  int           apb_accesses = 0;
  int           apb_wait_errors = 0;
  int           apb_reset_errors = 0;
  int           presetn_edges = 0;
  bit           apb_after_reset = 1'b0;

  // Random automaton: states with their own hash masks and a set of frequent bytes
  logic [11:0]  rule_states [$];
  logic [7:0]   state_masks [$];
  logic [7:0]   alphabet [$];
  int           alphabet_percent = 0;

  // Last rule word read back, to point out a read that may have left RULE_RDATA alone
  logic [63:0]  last_rule_read = '0;

  // Packet shapes, in percent of beats or packets
  int           style_partial = 0;
  int           style_null_mid = 0;
  int           style_null_last = 0;
  int           style_noncontiguous = 0;
  int           style_gap = 0;
  int           style_gap_max = 4;
  logic [7:0]   style_first_mask = 8'hFF;

  // Flows get distinct table indexes, so at most one live flow sits on an index
  bit           index_used [1024] = '{default: 1'b0};

  // The bench procedures and runs are static methods, so that Verilator compiles each once rather than inlining
  // it at every call
  class bench;

    // Random numbers (xorshift), seeded per run so that every run repeats exactly
    static function automatic logic [31:0] random32();
      logic [31:0] x;
      x = random_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state = x;
      return x;
    endfunction

    static function automatic int below(int n);
      if (n <= 1)
        return 0;
      return int'(random32() % n);
    endfunction

    static function automatic bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Results
    static function automatic void error(string message);
      error_count++;
      if (printed_errors < 40)
        $display("ERROR [cycle %0d, %0t] %s", cycle, $realtime, message);
      else if (printed_errors == 40)
        $display("ERROR further errors not printed");
      printed_errors++;
    endfunction

    static function automatic void check(bit ok, string name, string detail = "");
      check_count++;
      if (ok) begin
        $display("CHECK %-44s PASS %s", name, detail);
      end else begin
        error_count++;
        $display("CHECK %-44s FAIL %s", name, detail);
      end
    endfunction

    static function automatic void dump_state();
      int shown;
      $display("STATE cycle %0d time %0t rst_n %b presetn %b", cycle, $realtime, rst_n, presetn);
      $display("STATE stream tvalid %b tready %b tuser %04h tkeep %02h tlast %b, %0d queued, %0d started, %0d done",
               s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tkeep, s_axis_tlast, send_q.size(),
               packets_started, packets_done);
      $display("STATE reports rpt_valid %b rpt_ready %b flow %04h offset %0d id %03h, %0d outstanding, %0d received",
               rpt_valid, rpt_ready, rpt_flow, rpt_offset, rpt_id, outstanding, reports_received);
      $display("STATE apb psel %b penable %b pwrite %b paddr %03h pready %b pslverr %b",
               apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_pslverr);
      shown = 0;
      foreach (expected[flow]) begin
        if (expected[flow].size() > 0 && shown < 8) begin
          $display("STATE flow %04h waits for %0d reports, next offset %0d id %03h", flow[15:0],
                   expected[flow].size(), expected[flow][0].offset, expected[flow][0].id);
          shown++;
        end
      end
    endfunction

    static task automatic finish_run();
      $display("FIGURE cycles %0d", cycle);
      $display("SUMMARY test %s: %0d checks, %0d errors", test_name, check_count, error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    static task automatic abort_run(string reason);
      error(reason);
      dump_state();
      finish_run();
    endtask

    // Expected reports
    static function automatic void expect_reports(report_t reports [$]);
      foreach (reports[i]) begin
        expected[int'(reports[i].flow)].push_back(reports[i]);
        outstanding++;
      end
    endfunction

    static function automatic void check_report(logic [15:0] flow, logic [15:0] offset, logic [9:0] id);
      report_t head;
      reports_received++;
      last_report_cycle = cycle;
      if (trace_enable && flow == trace_flow)
        $display("TRACE cycle %0d report flow %04h offset %0d id %03h", cycle, flow, offset, id);
      last_report_time = $realtime;
      if (logging)
        received[int'(flow)].push_back('{flow: flow, offset: offset, id: id});
      if (!expected.exists(int'(flow)) || expected[int'(flow)].size() == 0) begin
        report_errors++;
        error($sformatf("extra report: flow %04h offset %0d id %03h", flow, offset, id));
        return;
      end
      head = expected[int'(flow)].pop_front();
      outstanding--;
      if (head.offset != offset || head.id != id) begin
        report_errors++;
        error($sformatf("report mismatch on flow %04h: expected offset %0d id %03h, got offset %0d id %03h",
                        flow, head.offset, head.id, offset, id));
      end
    endfunction

    static function automatic void flush_expected();
      foreach (expected[flow]) begin
        reports_lost_to_reset += expected[flow].size();
        expected[flow].delete();
      end
      outstanding = 0;
    endfunction

    // Stream driver: drives on the falling edge of clk, samples on the rising edge
    static function automatic int beat_bytes(logic [7:0] keep);
      int n = 0;
      while (n < 8 && keep[n])
        n++;
      return n;
    endfunction

    static function automatic void accept_beat();
      beat_t       beat;
      report_t     reports [$];

      beat = current.beats[beat_index];
      if (beat_index == 0) begin
        if (trace_enable && current.flow == trace_flow) begin
          logic [11:0] state;
          logic [7:0]  mask;
          model.start_of(current.flow, state, mask);
          $display("TRACE cycle %0d packet %0d of flow %04h starts: %0d bytes, %0d beats, state %03h mask %02h",
                   cycle, current.serial, current.flow, current.data.size(), current.beats.size(), state, mask);
        end
        model.scan(current.flow, current.data, reports);
        expect_reports(reports);
        packets_started++;
        current.start_cycle = cycle;
      end
      if (first_accept_after_release < 0)
        first_accept_after_release = since_core_release;
      beats_accepted++;
      bytes_accepted += beat_bytes(beat.keep);
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
        first_beat_time = $realtime;
      end
      last_beat_cycle = cycle;
      current.beats_accepted++;
      beat_index++;
      presented = 1'b0;
      if (beat.last) begin
        current.end_cycle = cycle;
        packets_done++;
        current = null;
      end else begin
        gap_left = current.beats[beat_index].gap;
      end
    endfunction

    static function automatic void drive_idle();
      stream_tvalid = 1'b0;
      stream_tdata = {random32(), random32()};
      stream_tkeep = random32();
      stream_tlast = random32();
      stream_tuser = random32();
    endfunction

    static function automatic void drive_stream();
      beat_t beat;

      // A core reset loses every packet in flight, so the partly sent one is dropped
      if (!rst_n && core_reset_edges >= 2 && !reset_flushed) begin
        flush_expected();
        model.clear_flows();
        if (current != null && beat_index > 0)
          current = null;
        presented = 1'b0;
        reset_flushed = 1'b1;
      end

      if (stream_halt) begin
        presented = 1'b0;
        drive_idle();
        return;
      end

      if (current == null && send_q.size() > 0) begin
        current = send_q.pop_front();
        beat_index = 0;
        gap_left = current.beats[0].gap;
        presented = 1'b0;
      end

      if (current == null) begin
        drive_idle();
        return;
      end

      if (!presented) begin
        if (gap_left > 0) begin
          gap_left--;
          drive_idle();
          return;
        end
        beat = current.beats[beat_index];
        stream_tdata = beat.data;
        stream_tkeep = beat.keep;
        stream_tlast = beat.last;
        stream_tuser = beat.user;
        stream_tvalid = 1'b1;
        presented = 1'b1;
      end
    endfunction

    // APB access through the master process
    static task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output int waits,
                              output bit aborted);
      int serial;
      apb_serial++;
      serial = apb_serial;
      apb_requests.push_back('{write, address, wdata, serial});
      do
        @(apb_done);
      while (apb_done_serial != serial);
      rdata = apb_done_rdata;
      slverr = apb_done_slverr;
      waits = apb_done_waits;
      aborted = apb_done_aborted;
    endtask

    // Register access with its response checked; only RULE_CMD writes may wait
    static task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, input logic expect_error = 1'b0);
      logic  slverr;
      int    waits;
      bit    aborted;
      bit    first_after_reset;
      string kind;
      kind = write ? "write" : "read";
      first_after_reset = apb_after_reset;
      apb_after_reset = 1'b0;
      apb_access(write, address, wdata, rdata, slverr, waits, aborted);
      if (aborted)
        error($sformatf("APB %s %03h aborted by an APB reset", kind, address));
      else if (slverr !== expect_error)
        error($sformatf("APB %s %03h data %08h: PSLVERR %b, expected %b", kind, address,
                        wdata, slverr, expect_error));
      if (!aborted && waits != 0 && !(write && address[11:2] == RULE_CMD[11:2])) begin
        if (first_after_reset) begin
          $display("NOTE first access after the APB reset took %0d wait states", waits);
        end else begin
          apb_wait_errors++;
          error($sformatf("APB %s %03h took %0d wait states", kind, address, waits));
        end
      end
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                                    input logic expect_error = 1'b0);
      logic [31:0] unused;
      reg_access(1'b1, address, data, unused, expect_error);
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                                   input logic expect_error = 1'b0);
      reg_access(1'b0, address, '0, data, expect_error);
    endtask

    // Command write with its outcome returned, not judged
    static task automatic command(input int op, output logic slverr, output int waits, output bit aborted);
      logic [31:0] unused;
      apb_access(1'b1, RULE_CMD, op, unused, slverr, waits, aborted);
    endtask

    // Resets, asserted at a random point of the cycle
    static task automatic core_reset_assert();
      #(0.1 + below(800) / 1000.0 * period_ns);
      rst_n = 1'b0;
    endtask

    static task automatic core_reset_release();
      @(posedge clk);
      #0.05;
      rst_n = 1'b1;
    endtask

    static task automatic apb_reset_assert();
      #(0.1 + below(3800) / 1000.0);
      presetn = 1'b0;
    endtask

    // Released just after a rising edge, so the next setup phase falls in the first cycle after the reset
    static task automatic apb_reset_release();
      @(posedge pclk);
      #0.3;
      presetn = 1'b1;
      apb_after_reset = 1'b1;
    endtask

    // Waits
    static task automatic wait_clk(int n);
      repeat (n) @(posedge clk);
    endtask

    static task automatic wait_pclk(int n);
      repeat (n) @(posedge pclk);
    endtask

    static task automatic wait_idle(string where, int limit_pclk = 1000);
      logic [31:0] status;
      int          polls;
      polls = 0;
      forever begin
        reg_read(STATUS, status);
        if (status[0])
          break;
        polls++;
        if (polls * 2 > limit_pclk)
          abort_run($sformatf("STATUS.IDLE not set within %0d pclk cycles (%s), STATUS %08h", limit_pclk, where,
                              status));
      end
    endtask

    static task automatic wait_sent(string where, longint limit_cycles);
      longint start;
      start = cycle;
      while (send_q.size() > 0 || current != null) begin
        @(posedge clk);
        if (cycle - start > limit_cycles)
          abort_run($sformatf("stream not accepted within %0d cycles (%s)", limit_cycles, where));
      end
    endtask

    static task automatic wait_reports(string where, longint limit_cycles);
      longint start;
      start = cycle;
      while (outstanding > 0) begin
        @(posedge clk);
        if (cycle - start > limit_cycles)
          abort_run($sformatf("%0d reports missing after %0d cycles (%s)", outstanding, limit_cycles, where));
      end
    endtask

    // Send everything queued, then wait for every expected report and for the core to go idle
    static task automatic drain(string phase, longint limit_cycles = 100000);
      int errors_before;
      int received_before;
      errors_before = report_errors;
      received_before = reports_received;
      wait_sent(phase, limit_cycles);
      wait_reports(phase, limit_cycles);
      wait_clk(100);
      wait_idle(phase);
      check(report_errors == errors_before && outstanding == 0, $sformatf("reports %s", phase),
            $sformatf("(%0d reports, %0d wrong or extra)", reports_received - received_before,
                      report_errors - errors_before));
    endtask

    // Rules
    static function automatic logic [63:0] rule_word(logic valid, logic [3:0] priority_level, logic [11:0] tag,
                                              logic [7:0] byte_value, logic [7:0] byte_mask,
                                              logic [11:0] next_state, logic [7:0] next_mask, logic report,
                                              logic [9:0] id);
      return {valid, priority_level, tag, byte_value, byte_mask, next_state, next_mask, report, id};
    endfunction

    static function automatic int rule_index(logic [11:0] state, logic [7:0] data, logic [7:0] mask, int slot);
      return hash(state, data, mask) * 4 + slot;
    endfunction

    static task automatic stage_rule(int index, logic [63:0] word, logic [1:0] engine = 0, logic lane = 0);
      reg_write(RULE_ADDR, {19'd0, engine, lane, index[9:0]});
      reg_write(RULE_WDATA_LO, word[31:0]);
      reg_write(RULE_WDATA_HI, word[63:32]);
    endtask

    // A rule write that must be accepted
    static task automatic write_rule(int index, logic [63:0] word);
      logic slverr;
      int   waits;
      bit   aborted;
      stage_rule(index, word);
      command(OP_WRITE, slverr, waits, aborted);
      if (aborted || slverr) begin
        error($sformatf("rule write %0d refused (PSLVERR %b, aborted %b)", index, slverr, aborted));
      end else begin
        model.write_rule(index, word);
      end
    endtask

    static task automatic read_rule(int index, int engine, int lane, output logic [63:0] word, output bit ok);
      logic        slverr;
      int          waits;
      bit          aborted;
      logic [31:0] low;
      logic [31:0] high;
      reg_write(RULE_ADDR, {19'd0, engine[1:0], lane[0], index[9:0]});
      command(OP_READ, slverr, waits, aborted);
      ok = !slverr && !aborted;
      if (!ok)
        error($sformatf("rule read %0d lane %0d.%0d refused (PSLVERR %b, aborted %b)", index, engine, lane, slverr,
                        aborted));
      reg_read(RULE_RDATA_LO, low);
      reg_read(RULE_RDATA_HI, high);
      word = {high, low};
      last_rule_read = word;
    endtask

    // One rule read in all eight lanes: the word of lane 0, and whether every lane agrees
    static task automatic read_rule_all_lanes(int index, output logic [63:0] word, output bit same);
      logic [63:0] lane_word;
      bit          ok;
      same = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        read_rule(index, lane / 2, lane % 2, lane_word, ok);
        if (lane == 0)
          word = lane_word;
        else if (lane_word !== word || !ok)
          same = 1'b0;
      end
    endtask

    static task automatic clear_rules();
      logic   slverr;
      int     waits;
      bit     aborted;
      longint start;
      start = cycle;
      command(OP_CLEAR, slverr, waits, aborted);
      if (slverr || aborted) begin
        error($sformatf("rule clear refused (PSLVERR %b, aborted %b)", slverr, aborted));
      end else begin
        model.clear_rules();
        if (cycle - start < 1024)
          error($sformatf("rule clear answered after %0d clk cycles, fewer than its 1,024 writes", cycle - start));
      end
    endtask

    // Load sequence: stop, wait for idle, clear, write, read a sample back, start
    static task automatic load_rules(indexed_rule_t rules [$], int readback, string name);
      logic [63:0] word;
      bit          ok;
      int          mismatches;
      reg_write(CTRL, 32'd0);
      wait_idle({"load ", name});
      clear_rules();
      foreach (rules[i])
        write_rule(rules[i].index, rules[i].word);
      mismatches = 0;
      for (int i = 0; i < readback; i++) begin
        int index;
        int lane;
        index = (i < rules.size()) ? rules[below(rules.size())].index : below(1024);
        lane = below(8);
        read_rule(index, lane / 2, lane % 2, word, ok);
        if (word !== model.read_rule(index)) begin
          mismatches++;
          error($sformatf("rule %0d lane %0d reads %016h, written %016h", index, lane, word, model.read_rule(index)));
        end
      end
      check(mismatches == 0, $sformatf("rule load %s", name),
            $sformatf("(%0d rules, %0d read back)", rules.size(), readback));
      reg_write(CTRL, 32'd1);
    endtask

    // A ring of 16 states in which every byte hits; the rule out of state i reports when i % report_every is
    // the last. With hash mask 0 a state owns one bucket, with a low-bit mask of w bits it owns 2^w buckets.
    static function automatic void ring_rules(ref indexed_rule_t rules [$], input logic [7:0] mask,
                                              input int report_every);
      int width;
      width = $countones(mask);
      for (int i = 0; i < 16; i++) begin
        logic report;
        report = (i % report_every) == report_every - 1;
        if (mask == 8'h00) begin
          rules.push_back('{i * 4, rule_word(1, 1, i, 0, 0, (i + 1) % 16, 8'h00, report, i)});
          // A new flow starts with mask 0xFF, so its first byte (kept below 16) picks bucket b
          if (i > 0)
            rules.push_back('{i * 4 + 1, rule_word(1, 0, 0, 0, 0, 1, 8'h00, report_every == 1, 10'h100 | i)});
        end else begin
          for (int x = 0; x < (1 << width); x++) begin
            rules.push_back('{((i << width) | x) * 4 + (i + x) % 4,
                              rule_word(1, below(16), i << width, random32(), 0, ((i + 1) % 16) << width, mask,
                                        report, 10'h200 | (i << width) | x)});
          end
        end
      end
    endfunction

    // Random automaton. Every third state shares the previous one's buckets under another tag. For each state
    // and frequent byte there is nothing, one rule, or a group of rules that all match, with priorities from a
    // small range so that ties are common; some rules are invalid, a tag bit off, or a masked byte bit off.
    static function automatic void random_rules(ref indexed_rule_t rules [$], input int percent,
                                                input bit same_states = 1'b0);
      logic [7:0] masks [8] = '{8'hFF, 8'h0F, 8'hF0, 8'h03, 8'h00, 8'h81, 8'h3C, 8'hFF};
      logic [7:0] byte_masks [6] = '{8'hFF, 8'hFF, 8'hF0, 8'h0F, 8'h00, 8'hFE};
      bit         used [1024] = '{default: 1'b0};
      if (!same_states) begin
        rule_states.delete();
        state_masks.delete();
        alphabet.delete();
        rule_states.push_back(12'h000);
        state_masks.push_back(8'hFF);
      end
      for (int i = rule_states.size(); i < 10; i++) begin
        logic [11:0] state;
        if (i % 3 == 0) begin
          logic [3:0] d;
          d = 1 + below(15);
          state = {rule_states[i - 1][11:8] ^ d, rule_states[i - 1][7:0] ^ {d, d}};
        end else begin
          state = random32();
        end
        rule_states.push_back(state);
        state_masks.push_back(i % 3 == 0 ? state_masks[i - 1] : masks[below(8)]);
      end
      for (int i = alphabet.size(); i < 12; i++)
        alphabet.push_back(random32());
      alphabet_percent = 85;

      foreach (rule_states[s]) begin
        foreach (alphabet[a]) begin
          logic [11:0] state;
          logic [7:0]  data;
          logic [7:0]  bucket;
          int          kind;
          int          count;
          state = rule_states[s];
          data = alphabet[a];
          bucket = hash(state, data, state_masks[s]);
          kind = below(100);
          if (kind >= percent)
            continue;
          count = kind < 10 ? 2 + below(3) : 1;
          for (int k = 0; k < count; k++) begin
            int          slot;
            int          next;
            logic [7:0]  byte_mask;
            logic [7:0]  value;
            logic        valid;
            logic [11:0] tag;
            logic [3:0]  level;
            slot = below(4);
            for (int t = 0; t < 4 && used[bucket * 4 + slot]; t++)
              slot = (slot + 1) % 4;
            used[bucket * 4 + slot] = 1'b1;
            next = below(rule_states.size());
            byte_mask = byte_masks[below(6)];
            // Bits outside the byte mask are don't-care, so scramble them
            value = (data & byte_mask) | (random32() & ~byte_mask);
            valid = 1'b1;
            tag = state;
            level = below(4);
            case (below(12))
              0: begin
                valid = 1'b0;
                level = 15;
              end
              1: tag = state ^ (12'h1 << below(12));
              2: value = value ^ (byte_mask & (8'h1 << below(8)));
              default: ;
            endcase
            rules.push_back('{bucket * 4 + slot,
                              rule_word(valid, level, tag, value, byte_mask, rule_states[next],
                                        state_masks[next], chance(60), random32())});
          end
        end
      end
    endfunction

    // Packets
    static function automatic logic [7:0] random_byte();
      if (alphabet.size() > 0 && chance(alphabet_percent))
        return alphabet[below(alphabet.size())];
      return random32();
    endfunction

    static function automatic beat_t null_beat(logic last, logic [15:0] user);
      beat_t beat;
      beat.data = {random32(), random32()};
      beat.keep = 8'h00;
      beat.last = last;
      beat.user = user;
      beat.gap = chance(style_gap) ? 1 + below(style_gap_max) : 0;
      return beat;
    endfunction

    static function automatic packet_c packet_of(logic [15:0] flow, logic [7:0] data [$]);
      packet_c packet;
      int      position;
      bit      user_fixed;
      packet = new();
      packet.flow = flow;
      packet.data = data;
      packet.serial = packet_serial++;
      position = 0;
      user_fixed = 1'b1;

      // Leading null beats carry the flow ID too, so only the first beat with bytes decides it
      while (position < data.size()) begin
        beat_t beat;
        int    count;
        if (chance(style_null_mid))
          packet.beats.push_back(null_beat(1'b0, user_fixed ? flow : random32()));
        count = data.size() - position;
        if (count > 8)
          count = 8;
        if (count > 1 && chance(style_partial))
          count = 1 + below(count);
        beat.data = {random32(), random32()};
        beat.keep = 8'hFF >> (8 - count);
        for (int k = 0; k < count; k++)
          beat.data[8 * k +: 8] = data[position + k];
        if (count < 7 && chance(style_noncontiguous))
          beat.keep = beat.keep | (random32() & (8'hFF << (count + 1)));
        position += count;
        beat.last = position == data.size() && !chance(style_null_last);
        beat.user = user_fixed ? flow : random32();
        beat.gap = chance(style_gap) ? 1 + below(style_gap_max) : 0;
        packet.beats.push_back(beat);
        user_fixed = 1'b0;
      end

      if (data.size() == 0 && chance(style_null_mid))
        packet.beats.push_back(null_beat(1'b0, flow));
      if (packet.beats.size() == 0 || !packet.beats[packet.beats.size() - 1].last)
        packet.beats.push_back(null_beat(1'b1, user_fixed ? flow : random32()));
      return packet;
    endfunction

    static function automatic packet_c random_packet(logic [15:0] flow, int length);
      logic [7:0] data [$];
      for (int k = 0; k < length; k++)
        data.push_back(random_byte());
      if (length > 0)
        data[0] = data[0] & style_first_mask;
      return packet_of(flow, data);
    endfunction

    // Bursts of back-to-back beats, each followed by a stall in which the scan catches up with the stream. A
    // context scans at most one byte every 5 cycles, so a burst of n beats needs about 40 x n cycles.
    static function automatic void stall_between_bursts(packet_c packet, int max_burst);
      int burst;
      int left;
      burst = 1 + below(max_burst);
      left = burst;
      for (int b = 1; b < packet.beats.size(); b++) begin
        left--;
        if (left == 0) begin
          packet.beats[b].gap = 40 * burst + 100;
          burst = 1 + below(max_burst);
          left = burst;
        end
      end
    endfunction

    static function automatic void send(packet_c packet);
      send_q.push_back(packet);
    endfunction

    // Flows
    static function automatic logic [15:0] new_flow();
      int index;
      logic [31:0] tag;
      do
        index = below(1024);
      while (index_used[index]);
      index_used[index] = 1'b1;
      tag = random32();
      return {tag[5:0], index[9:0]};
    endfunction

    static function automatic void new_flows(ref logic [15:0] flows [$], input int count);
      for (int i = 0; i < count; i++)
        flows.push_back(new_flow());
    endfunction

    static function automatic void reserve_index(logic [15:0] flow);
      index_used[flow[9:0]] = 1'b1;
    endfunction

    // Shuffle within consecutive windows, so that an item moves by less than the window
    static function automatic void shuffle(ref logic [15:0] flows [$], input int window);
      for (int base = 0; base < flows.size(); base += window) begin
        int last;
        last = base + window - 1;
        if (last >= flows.size())
          last = flows.size() - 1;
        for (int i = last; i > base; i--) begin
          int          j;
          logic [15:0] swap;
          j = base + below(i - base + 1);
          swap = flows[i];
          flows[i] = flows[j];
          flows[j] = swap;
        end
      end
    endfunction

    static function automatic void reset_counters();
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      bytes_accepted = 0;
      beats_accepted = 0;
      valid_cycles = 0;
      stall_cycles = 0;
    endfunction

    // Directed expectations, written out by hand, against the reports seen
    static function automatic void check_sequence(string name, logic [15:0] flow, int offsets [$], int ids [$]);
      bit      ok;
      string   seen;
      report_t reports [$];
      if (received.exists(int'(flow)))
        reports = received[int'(flow)];
      ok = reports.size() == offsets.size();
      seen = "";
      foreach (reports[i]) begin
        if (i < 12)
          seen = {seen, $sformatf(" %0d:%03h", reports[i].offset, reports[i].id)};
        if (i < offsets.size())
          if (reports[i].offset != offsets[i] || reports[i].id != ids[i])
            ok = 1'b0;
      end
      check(ok, name, $sformatf("(flow %04h:%s)", flow, seen));
    endfunction

    // Bring-up: both resets, the flow-table clear, register values
    static task automatic bring_up();
      logic [31:0] value;
      bit          ok;
      rst_n = 1'b0;
      presetn = 1'b0;
      wait_pclk(6);
      apb_reset_release();
      wait_clk(4);
      core_reset_release();
      checks_armed = 1'b1;
      rpt_mode = RPT_ON;
      wait_clk(CLEAR_CYCLES);
      wait_idle("bring-up", 4000);
      reg_read(STATUS, value);
      ok = value == 32'h1;
      reg_read(CTRL, value);
      ok &= value == 32'h0;
      reg_read(RULE_ADDR, value);
      ok &= value == 32'h0;
      reg_read(RULE_WDATA_LO, value);
      ok &= value == 32'h0;
      reg_read(RULE_WDATA_HI, value);
      ok &= value == 32'h0;
      reg_read(RULE_RDATA_LO, value);
      ok &= value == 32'h0;
      reg_read(RULE_RDATA_HI, value);
      ok &= value == 32'h0;
      check(ok, "register values after reset");
    endtask

    // Sustained phase: throughput, latency of the last report, and a report on every sixteenth byte
    static task automatic sustained(string name, int packets, int length, int flow_count, logic [7:0] mask,
                                    bit figure);
      logic [15:0] flows [$];
      indexed_rule_t rules [$];
      longint      cycles;
      real         rate;
      longint      latency;
      longint      bound;
      longint      hits_before;
      longint      bytes_before;
      int          received_before;

      ring_rules(rules, mask, 16);
      load_rules(rules, 8, name);
      new_flows(flows, flow_count);

      // The core's copy of ENABLE lags the register by its synchronizer, so the packets are queued only
      // once the clear has reached the core
      reg_write(CTRL, 32'd0);
      wait_clk(20);

      // Every round sends each flow once in a new order; a new flow's first byte picks a bucket of state 0.
      // The order is shuffled within windows of SHUFFLE_WINDOW places, so with 64 flows two packets of one
      // flow are at least 41 packets (41 x length / 8 cycles) apart. The sustained rate holds only when a
      // flow's packets come no closer than its own scan time of 5 x length cycles.
      for (int round = 0; round * flow_count < packets; round++) begin
        logic [15:0] order [$];
        order = flows;
        shuffle(order, SHUFFLE_WINDOW);
        foreach (order[i]) begin
          if (round * flow_count + i < packets) begin
            style_first_mask = round == 0 ? (mask == 8'h00 ? 8'h0F : mask) : 8'hFF;
            send(random_packet(order[i], length));
          end
        end
      end
      style_first_mask = 8'hFF;

      reset_counters();
      hits_before = model.rule_hits_seen;
      bytes_before = model.bytes_scanned;
      received_before = reports_received;
      reg_write(CTRL, 32'd1);
      wait_sent(name, 64'(packets) * length);
      wait_reports(name, 20000);
      cycles = last_beat_cycle - first_beat_cycle + 1;
      rate = real'(bytes_accepted) / real'(cycles);
      latency = last_report_cycle - last_beat_cycle;
      bound = 5 * length + 128;
      if (figure) begin
        $display("FIGURE bytes_per_cycle %0.3f", rate);
        $display("FIGURE sustained_start_ns %0.1f", first_beat_time);
        $display("FIGURE sustained_end_ns %0.1f", last_report_time);
      end
      check(bytes_accepted == longint'(packets) * length, $sformatf("%s bytes accepted", name),
            $sformatf("(%0d)", bytes_accepted));
      check(rate >= 8.0, $sformatf("%s bytes per cycle >= 8.0", name),
            $sformatf("(%0.3f: %0d bytes in %0d cycles)", rate, bytes_accepted, cycles));
      check(latency <= bound, $sformatf("%s last report within 5 x %0d + 128", name, length),
            $sformatf("(%0d cycles after the last beat)", latency));
      check(model.rule_hits_seen - hits_before == model.bytes_scanned - bytes_before,
            $sformatf("%s every bucket read hits", name),
            $sformatf("(%0d bytes)", model.bytes_scanned - bytes_before));
      check(reports_received - received_before == packets * length / 16,
            $sformatf("%s a report every sixteenth byte", name),
            $sformatf("(%0d reports)", reports_received - received_before));
      drain(name);
    endtask

    // Runs
    static task automatic test_workload();
      cycle_limit = 60000;
      sustained("workload", 3200, 64, 64, 8'h03, 1'b1);
    endtask

    static task automatic test_short();
      cycle_limit = 30000;
      sustained("short", 1200, 32, 64, 8'h00, 1'b0);
    endtask

    // Traffic that the sustained rate and the drain bound are promised for. The next packet's flow is drawn
    // among the flows whose previous packet started at least the spacing earlier on a timeline without
    // stalls, where the spacing is 5 x that packet's length or +promise_spacing cycles. With
    // +promise_order=rounds every flow sends one packet a round, each round shuffled within windows of
    // +promise_window places as in the workload run, and with +promise_order=shuffle all packets of the run go
    // in one random order with no spacing.
    static task automatic test_promise();
      string         length_name;
      string         order_name;
      string         spacing_name;
      int            length;
      int            flow_count;
      int            packets;
      int            spacing;
      int            window;
      bit            drawn;
      logic [15:0]   flows [$];
      int            picks [$];
      indexed_rule_t rules [$];
      packet_c       sent [$];
      int            sent_flow [$];
      longint        free_at [$];
      longint        flow_bytes [$];
      bit            flow_started [$];
      longint        planned_start [$];
      int            planned_length [$];
      longint        now;
      longint        idle;
      longint        total_bytes;
      int            longest;
      int            close_planned;
      int            close_seen;
      longint        eligible_sum;
      int            eligible_least;
      int            expected_reports;
      longint        busiest;
      bit            watching;
      longint        first_stalls;
      longint        later_stalls;
      longint        stall_run;
      longint        longest_stall;
      longint        cycles;
      real           rate;
      longint        latency;
      longint        bound;
      longint        hits_before;
      longint        bytes_before;
      int            received_before;

      // Settings
      length_name = "64";
      void'($value$plusargs("promise_len=%s", length_name));
      length = length_name == "mixed" ? 0 : length_name.atoi();
      flow_count = 64;
      void'($value$plusargs("promise_flows=%d", flow_count));
      packets = 3000;
      void'($value$plusargs("promise_packets=%d", packets));
      spacing = -1;
      void'($value$plusargs("promise_spacing=%d", spacing));
      window = SHUFFLE_WINDOW;
      void'($value$plusargs("promise_window=%d", window));
      order_name = "draw";
      void'($value$plusargs("promise_order=%s", order_name));
      drawn = order_name == "draw";
      spacing_name = !drawn ? "from the order" : spacing >= 0 ? $sformatf("%0d cycles", spacing) : "5 x L";
      if (!drawn && order_name != "rounds" && order_name != "shuffle")
        abort_run($sformatf("promise run: unknown order +promise_order=%s", order_name));
      if ((length != 0 && length < 32) || flow_count < 1 || flow_count > 1024 || packets < 1 || window < 1)
        abort_run($sformatf({"promise run: +promise_len=%s +promise_flows=%0d +promise_packets=%0d ",
                             "+promise_window=%0d out of range"}, length_name, flow_count, packets, window));
      $display("NOTE promise traffic: %s-byte packets, %0d flows, %0d packets, spacing %s, order %s%s",
               length_name, flow_count, packets, spacing_name, order_name,
               order_name == "rounds" ? $sformatf(" in windows of %0d", window) : "");

      cycle_limit = 1000000;
      ring_rules(rules, 8'h03, 16);
      load_rules(rules, 8, "promise");
      new_flows(flows, flow_count);
      reg_write(CTRL, 32'd0);
      wait_clk(20);

      // Order of flows
      foreach (flows[f]) begin
        free_at.push_back(0);
        flow_bytes.push_back(0);
        flow_started.push_back(1'b0);
        planned_start.push_back(0);
        planned_length.push_back(0);
      end
      if (order_name == "shuffle") begin
        logic [15:0] order [$];
        for (int p = 0; p < packets; p++)
          order.push_back(p % flow_count);
        shuffle(order, order.size());
        foreach (order[p])
          picks.push_back(int'(order[p]));
      end else if (!drawn) begin
        logic [15:0] indexes [$];
        for (int f = 0; f < flow_count; f++)
          indexes.push_back(f);
        for (int round = 0; round * flow_count < packets; round++) begin
          logic [15:0] order [$];
          order = indexes;
          shuffle(order, window);
          foreach (order[i])
            if (round * flow_count + i < packets)
              picks.push_back(int'(order[i]));
        end
      end

      // Packets on the timeline without stalls. When no flow is free yet, the bench waits with tvalid at 0
      // rather than break the spacing, and leaves those cycles out of the rate.
      now = 0;
      idle = 0;
      total_bytes = 0;
      longest = 0;
      close_planned = 0;
      eligible_sum = 0;
      eligible_least = flow_count;
      for (int p = 0; p < packets; p++) begin
        int      eligible [$];
        int      pick;
        int      size;
        longint  wait_cycles;
        packet_c packet;

        wait_cycles = 0;
        if (!drawn) begin
          pick = picks[p];
        end else begin
          longint soonest;
          soonest = free_at[0];
          foreach (free_at[f])
            if (free_at[f] < soonest)
              soonest = free_at[f];
          if (soonest > now) begin
            wait_cycles = soonest - now;
            now = soonest;
          end
          foreach (free_at[f])
            if (free_at[f] <= now)
              eligible.push_back(f);
          eligible_sum += eligible.size();
          if (eligible.size() < eligible_least)
            eligible_least = eligible.size();
          pick = eligible[below(eligible.size())];
        end

        size = length > 0 ? length : 32 + 8 * below(29);
        if (flow_started[pick] && now - planned_start[pick] < 5 * planned_length[pick])
          close_planned++;

        // A flow's first byte picks a bucket of state 0
        style_first_mask = flow_started[pick] ? 8'hFF : 8'h03;
        packet = random_packet(flows[pick], size);
        packet.beats[0].gap = int'(wait_cycles);
        send(packet);
        sent.push_back(packet);
        sent_flow.push_back(pick);

        idle += wait_cycles;
        total_bytes += size;
        if (size > longest)
          longest = size;
        flow_bytes[pick] += size;
        flow_started[pick] = 1'b1;
        planned_start[pick] = now;
        planned_length[pick] = size;
        free_at[pick] = now + (spacing >= 0 ? spacing : 5 * size);
        now += (size + 7) / 8;
      end
      style_first_mask = 8'hFF;

      expected_reports = 0;
      busiest = 0;
      foreach (flow_bytes[f]) begin
        expected_reports += int'(flow_bytes[f] / 16);
        if (flow_bytes[f] > busiest)
          busiest = flow_bytes[f];
      end
      if (drawn)
        $display("NOTE promise draws: %0.1f flows free on average, %0d at least", real'(eligible_sum) / packets,
                 eligible_least);
      $display("NOTE promise timeline: %0d cycles, %0d idle, %0d packets within 5 x L of their flow's last one",
               now, idle, close_planned);

      // Stalls once the first beat is in, at first beats and at later beats
      watching = 1'b1;
      first_stalls = 0;
      later_stalls = 0;
      stall_run = 0;
      longest_stall = 0;
      fork
        while (watching) begin
          @(posedge clk);
          if (first_beat_cycle >= 0 && s_axis_tvalid && !s_axis_tready) begin
            if (beat_index == 0)
              first_stalls++;
            else
              later_stalls++;
            stall_run++;
            if (stall_run > longest_stall)
              longest_stall = stall_run;
          end else begin
            stall_run = 0;
          end
        end
      join_none

      reset_counters();
      hits_before = model.rule_hits_seen;
      bytes_before = model.bytes_scanned;
      received_before = reports_received;
      cycle_limit = cycle + total_bytes + 30000;
      reg_write(CTRL, 32'd1);
      wait_sent("promise", total_bytes);
      wait_reports("promise", 5 * busiest + 20000);
      watching = 1'b0;

      // Spacing as it came on the port
      close_seen = 0;
      foreach (sent[p]) begin
        planned_start[sent_flow[p]] = -1;
        planned_length[sent_flow[p]] = 0;
      end
      foreach (sent[p]) begin
        int f;
        f = sent_flow[p];
        if (planned_start[f] >= 0 && sent[p].start_cycle - planned_start[f] < 5 * planned_length[f])
          close_seen++;
        planned_start[f] = sent[p].start_cycle;
        planned_length[f] = sent[p].data.size();
      end

      cycles = last_beat_cycle - first_beat_cycle + 1 - idle;
      rate = real'(bytes_accepted) / real'(cycles);
      latency = last_report_cycle - last_beat_cycle;
      // Interface specification, Throughput and latency: 5 x L + 128 cycles from 48 bytes, 10 x L + 128 below
      bound = (longest >= 48 ? 5 : 10) * longest + 128;
      $display("NOTE promise result: %0.3f bytes per cycle, last report %0d cycles after the last beat (bound %0d)",
               rate, latency, bound);
      $display("NOTE promise stalls: s_axis_tready low in %0d cycles at first beats, %0d at later beats, longest %0d",
               first_stalls, later_stalls, longest_stall);
      $display("NOTE promise spacing on the port: %0d packets within 5 x L of their flow's last one", close_seen);
      check(bytes_accepted == total_bytes, "promise bytes accepted", $sformatf("(%0d)", bytes_accepted));
      check(rate >= 8.0, "promise bytes per cycle >= 8.0",
            $sformatf("(%0.3f: %0d bytes in %0d cycles)", rate, bytes_accepted, cycles));
      check(latency <= bound, $sformatf("promise last report within %0d x %0d + 128", longest >= 48 ? 5 : 10,
                                        longest),
            $sformatf("(%0d cycles after the last beat)", latency));
      check(model.rule_hits_seen - hits_before == model.bytes_scanned - bytes_before,
            "promise every bucket read hits", $sformatf("(%0d bytes)", model.bytes_scanned - bytes_before));
      check(reports_received - received_before == expected_reports, "promise a report every sixteenth byte",
            $sformatf("(%0d reports)", reports_received - received_before));
      drain("promise");
    endtask

    static task automatic random_traffic(logic [15:0] flows [$], int packets, int min_length, int max_length,
                                  int same_flow_percent);
      logic [15:0] previous;
      previous = flows[0];
      for (int i = 0; i < packets; i++) begin
        logic [15:0] flow;
        flow = chance(same_flow_percent) ? previous : flows[below(flows.size())];
        send(random_packet(flow, min_length + below(max_length - min_length + 1)));
        previous = flow;
      end
    endtask

    static task automatic test_mixed();
      indexed_rule_t rules [$];
      logic [15:0]   flows [$];
      logic [15:0]   long_flow;

      cycle_limit = 60000;
      random_rules(rules, 60);
      load_rules(rules, 8, "random");
      new_flows(flows, 80);

      // Same-flow packets back to back, reports taken at random
      rpt_mode = RPT_RANDOM;
      rpt_percent = 70;
      reset_counters();
      random_traffic(flows, 250, 24, 96, 30);
      drain("same-flow back-to-back");
      $display("NOTE same-flow phase: %0.2f bytes per cycle, s_axis_tready low in %0d of %0d valid cycles",
               real'(bytes_accepted) / real'(last_beat_cycle - first_beat_cycle + 1), stall_cycles, valid_cycles);

      // Long packets among short ones, each followed by two short packets of its flow
      reset_counters();
      rpt_percent = 85;
      long_flow = flows[0];
      for (int i = 0; i < 3; i++) begin
        random_traffic(flows, 40, 8, 64, 10);
        send(random_packet(long_flow, 1500 + below(200)));
        send(random_packet(long_flow, 20));
        send(random_packet(long_flow, 40));
        long_flow = flows[1 + below(flows.size() - 1)];
      end
      random_traffic(flows, 40, 8, 64, 10);
      drain("long packets among short ones");
      $display("NOTE long-packet phase: %0.2f bytes per cycle, s_axis_tready low in %0d of %0d valid cycles",
               real'(bytes_accepted) / real'(last_beat_cycle - first_beat_cycle + 1), stall_cycles, valid_cycles);

      // Ragged beats, gaps and null beats at random
      style_partial = 20;
      style_null_mid = 5;
      style_null_last = 10;
      style_gap = 20;
      rpt_percent = 50;
      random_traffic(flows, 150, 0, 120, 15);
      drain("ragged beats");
      style_partial = 0;
      style_null_mid = 0;
      style_null_last = 0;
      style_gap = 0;
      rpt_mode = RPT_ON;
    endtask

    static task automatic test_backpressure();
      indexed_rule_t rules [$];
      logic [15:0]   flows [$];
      logic [15:0]   many [$];
      longint        stuck_since;
      int            started_before;

      cycle_limit = 60000;
      ring_rules(rules, 8'h00, 1);
      load_rules(rules, 8, "report on every byte");
      style_first_mask = 8'h0F;
      new_flows(flows, 64);

      // Long stretches of rpt_ready low, every byte reporting, with more packets than contexts
      rpt_mode = RPT_SCHEDULE;
      rpt_low_cycles = 1500;
      rpt_high_cycles = 500;
      reset_counters();
      random_traffic(flows, 160, 4, 10, 5);
      drain("rpt_ready low in long stretches");
      check(stall_cycles > 500, "stream stopped while rpt_ready was low",
            $sformatf("(s_axis_tready low in %0d valid cycles)", stall_cycles));

      // More flows than contexts, all held by rpt_ready low, then released. Packets of 17 bytes (three words)
      // leave nearly every held context with its third word waiting in the bank for a word credit.
      rpt_mode = RPT_OFF;
      wait_clk(4);
      new_flows(many, 200);
      started_before = packets_started;
      foreach (many[i])
        send(random_packet(many[i], 17));
      stuck_since = cycle;
      while (cycle - stuck_since < 1000) begin
        int seen;
        seen = packets_started;
        @(posedge clk);
        if (packets_started != seen)
          stuck_since = cycle;
      end
      check(packets_started - started_before < 200, "200 flows against 128 contexts stop the stream",
            $sformatf("(%0d packets started before the stream stopped)", packets_started - started_before));
      rpt_mode = RPT_ON;
      drain("200 flows released");

      // Event queues held nearly full while last bytes report
      rpt_mode = RPT_PULSE;
      rpt_period = 6;
      random_traffic(flows, 120, 1, 9, 10);
      drain("last-byte reports against full event queues");
      rpt_mode = RPT_ON;
      foreach (flows[i])
        send(random_packet(flows[i], 3));
      drain("every flow scans again");
      style_first_mask = 8'hFF;
    endtask

    static task automatic test_nullbeats();
      indexed_rule_t rules [$];
      logic [15:0]   flows [$];
      logic [7:0]    data [$];
      int            offsets [$];
      int            ids [$];

      cycle_limit = 40000;
      logging = 1'b1;

      // Ring with a report on every byte (ID = state) and a side path to state 0x025 with mask 0x0F
      ring_rules(rules, 8'h00, 1);
      rules.push_back('{rule_index(12'h000, 8'h41, 8'hFF, 0),
                        rule_word(1, 0, 12'h000, 8'h41, 8'hFF, 12'h025, 8'h0F, 1, 10'h3A1)});
      rules.push_back('{rule_index(12'h025, 8'h42, 8'h0F, 0),
                        rule_word(1, 0, 12'h025, 8'h42, 8'hFF, 12'h025, 8'h0F, 1, 10'h3A2)});
      rules.push_back('{rule_index(12'h000, 8'h42, 8'hFF, 0),
                        rule_word(1, 0, 12'h000, 8'h42, 8'hFF, 12'h000, 8'hFF, 1, 10'h3A3)});
      // Two traps: state 0 read with mask 0x0F, and state 0x025 read with mask 0xFF
      rules.push_back('{rule_index(12'h000, 8'h42, 8'h0F, 2),
                        rule_word(1, 9, 12'h000, 8'h42, 8'hFF, 12'h000, 8'hFF, 1, 10'h3A4)});
      rules.push_back('{rule_index(12'h025, 8'h42, 8'hFF, 0),
                        rule_word(1, 0, 12'h025, 8'h42, 8'hFF, 12'h000, 8'hFF, 1, 10'h3A5)});
      load_rules(rules, 8, "ring and side path");
      reserve_index(16'h0005);
      reserve_index(16'h0009);
      reserve_index(16'h0033);
      reserve_index(16'h0034);

      // Flow 0x0005 ends in 0x025 / 0x0F, then 0x0405 on the same index starts fresh
      data = '{8'h41, 8'h42};
      send(packet_of(16'h0005, data));
      drain("flow 0x0005 to state 0x025");
      data = '{8'h42, 8'h42};
      send(packet_of(16'h0405, data));
      drain("flow 0x0405 after 0x0005");
      data = '{8'h42};
      send(packet_of(16'h0005, data));
      drain("flow 0x0005 after 0x0405");
      check_sequence("new flow on a used index starts fresh", 16'h0405, '{0, 1}, '{10'h3A3, 10'h3A3});
      check_sequence("old flow after a new tag starts fresh", 16'h0005, '{0, 1, 0}, '{10'h3A1, 10'h3A2, 10'h3A3});

      // The same while 0x0005's packet is still being scanned
      received.delete();
      data = '{8'h41};
      for (int i = 0; i < 300; i++)
        data.push_back(8'h5A);
      data.push_back(8'h42);
      send(packet_of(16'h0005, data));
      data = '{8'h42, 8'h42};
      send(packet_of(16'h0405, data));
      data = '{8'h42};
      send(packet_of(16'h0005, data));
      drain("index reuse while the first flow is in flight");
      check_sequence("new flow linked behind the old one starts fresh", 16'h0405, '{0, 1}, '{10'h3A3, 10'h3A3});
      check_sequence("old flow linked behind the new one starts fresh", 16'h0005, '{0, 301, 0},
                     '{10'h3A1, 10'h3A2, 10'h3A3});

      // Empty packets change no flow state, whatever their tag
      received.delete();
      data = '{8'h41, 8'h5A};
      send(packet_of(16'h0009, data));
      data.delete();
      send(packet_of(16'h0409, data));
      send(packet_of(16'h0009, data));
      style_null_mid = 100;
      send(packet_of(16'h0409, data));
      style_null_mid = 0;
      data = '{8'h42};
      send(packet_of(16'h0009, data));
      drain("empty packets on a live index");
      check_sequence("empty packets leave the flow state", 16'h0009, '{0, 0}, '{10'h3A1, 10'h3A2});
      check_sequence("empty packets give no report", 16'h0409, '{}, '{});

      // One full beat then a TLAST beat with TKEEP = 0: the end follows byte 8's update
      received.delete();
      data = '{8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77};
      style_null_last = 100;
      send(packet_of(16'h0033, data));
      style_null_last = 0;
      data.delete();
      for (int i = 0; i < 16; i++)
        data.push_back(8'hC0 + i);
      send(packet_of(16'h0033, data));
      drain("full beat then an empty last beat");
      offsets.delete();
      ids.delete();
      for (int i = 0; i < 8; i++) begin
        offsets.push_back(i);
        ids.push_back(i);
      end
      for (int i = 0; i < 16; i++) begin
        offsets.push_back(i);
        ids.push_back((8 + i) % 16);
      end
      check_sequence("empty last beat ends after the eighth byte", 16'h0033, offsets, ids);

      // The same with the next packet already waiting behind it
      received.delete();
      data = '{8'h03, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88, 8'h99, 8'hAA, 8'hBB, 8'hCC, 8'hDD,
               8'hEE, 8'hFF};
      style_null_last = 100;
      send(packet_of(16'h0034, data));
      style_null_last = 0;
      data = '{8'h01, 8'h02};
      send(packet_of(16'h0034, data));
      send(packet_of(16'h0034, data));
      drain("empty last beat with the next packet linked");
      check_sequence("linked packet starts after the empty last beat", 16'h0034,
                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0, 1, 0, 1},
                     '{10'h103, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0, 1, 2, 3});

      // Null beats, empty packets, ragged and non-contiguous beats at random
      logging = 1'b0;
      style_first_mask = 8'h0F;
      new_flows(flows, 48);
      style_partial = 30;
      style_null_mid = 15;
      style_null_last = 30;
      style_gap = 10;
      rpt_mode = RPT_RANDOM;
      rpt_percent = 80;
      random_traffic(flows, 120, 0, 40, 20);
      for (int i = 0; i < 20; i++)
        send(random_packet(flows[below(flows.size())], 0));
      random_traffic(flows, 40, 0, 24, 20);
      drain("null beats and empty packets at random");

      // TKEEP with a hole: only the bytes below the lowest zero bit count
      style_noncontiguous = 40;
      random_traffic(flows, 40, 1, 40, 10);
      drain("non-contiguous TKEEP");
      style_partial = 0;
      style_null_mid = 0;
      style_null_last = 0;
      style_noncontiguous = 0;
      style_gap = 0;
      style_first_mask = 8'hFF;
      rpt_mode = RPT_ON;

      // Stalls in mid-packet. Every byte reports, with the two low bits of the byte in its report ID, so a
      // word scanned before the stream has written it shows up in the reports.
      rules.delete();
      ring_rules(rules, 8'h03, 1);
      load_rules(rules, 8, "ring on two byte bits");
      flows.delete();
      new_flows(flows, 4);
      for (int round = 0; round < 3; round++) begin
        style_first_mask = round == 0 ? 8'h03 : 8'hFF;
        foreach (flows[i]) begin
          packet_c packet;
          packet = random_packet(flows[i], 60 + below(100));
          stall_between_bursts(packet, 12);
          send(packet);
        end
      end
      style_first_mask = 8'hFF;
      drain("scan catching up with stalled packets");
    endtask

    // A rule command cut by a reset: every lane must agree on the old or the new word, and a write that ended
    // without PSLVERR must have taken effect
    static task automatic check_rule_outcome(string name, int index, logic [63:0] old_word, logic [63:0] new_word,
                                             logic slverr, bit aborted);
      logic [63:0] word;
      bit          same;
      string       outcome;
      read_rule_all_lanes(index, word, same);
      if (word === new_word)
        outcome = "completed";
      else if (word === old_word)
        outcome = "no effect";
      else
        outcome = "corrupt";
      if (!same)
        outcome = {outcome, ", lanes differ"};
      check(same && (word === old_word || word === new_word) && (slverr || aborted || word === new_word), name,
            $sformatf("(%s, PSLVERR %b, aborted %b)", outcome, slverr, aborted));
      if (same)
        model.write_rule(index, word);
    endtask

    static task automatic test_core_reset();
      indexed_rule_t rules [$];
      logic [15:0]   flows [$];
      logic [31:0]   value;
      logic [63:0]   word;
      logic [63:0]   old_word;
      logic [63:0]   new_word;
      bit            same;
      bit            ok;
      logic          slverr;
      int            waits;
      bit            aborted;
      int            lost_before;
      longint        reset_cycle;
      longint        release_cycle;
      longint        done_cycle;

      cycle_limit = 60000;
      random_rules(rules, 40);
      load_rules(rules, 8, "random");
      new_flows(flows, 64);

      // Core reset in mid-traffic, with a beat waiting and an APB read in the first cycle after it
      rpt_mode = RPT_RANDOM;
      rpt_percent = 60;
      random_traffic(flows, 200, 16, 64, 10);
      wait_clk(800);
      lost_before = reports_lost_to_reset;
      core_reset_assert();
      stream_halt = 1'b1;
      wait_clk(3);
      stream_halt = 1'b0;
      wait_pclk(3);
      reg_read(STATUS, value);
      check(value == 32'h2, "STATUS during a core reset", $sformatf("(%08h)", value));
      wait_clk(8);
      core_reset_release();
      reg_read(STATUS, value);
      check(value == 32'h2 || value == 32'h0, "STATUS read in the first cycle after a core reset",
            $sformatf("(%08h)", value));
      reg_read(CTRL, value);
      check(value == 32'h1, "CTRL keeps ENABLE through a core reset", $sformatf("(%08h)", value));
      wait_clk(CLEAR_CYCLES + CLEAR_SLACK + 4);
      check(first_accept_after_release > CLEAR_CYCLES && first_accept_after_release <= CLEAR_CYCLES + CLEAR_SLACK,
            "beat waiting at a core reset taken after the clear",
            $sformatf("(%0d cycles after the reset)", first_accept_after_release));
      $display("NOTE %0d expected reports lost to the core reset", reports_lost_to_reset - lost_before);
      drain("traffic after a core reset");
      check(reset_port_errors == 0 && clear_window_errors == 0, "ports during and after a core reset");

      // Rule write during a core reset is refused at once, and right after it while the flow table clears
      reg_write(CTRL, 32'd0);
      wait_idle("before the rule writes");
      old_word = model.read_rule(77);
      new_word = rule_word(1, 3, 12'h5A5, 8'h11, 8'hFF, 12'h0A0, 8'hFF, 1, 10'h2AA);
      stage_rule(77, new_word);
      core_reset_assert();
      wait_pclk(4);
      command(OP_WRITE, slverr, waits, aborted);
      check(slverr && waits <= 1, "rule write during a core reset refused at once",
            $sformatf("(PSLVERR %b after %0d wait states)", slverr, waits));
      reg_read(STATUS, value);
      check(value == 32'h2, "STATUS during a core reset", $sformatf("(%08h)", value));
      wait_clk(20);
      core_reset_release();
      command(OP_WRITE, slverr, waits, aborted);
      check(slverr, "rule write right after a core reset refused",
            $sformatf("(PSLVERR %b after %0d wait states)", slverr, waits));
      wait_idle("after the refused rule writes");
      read_rule_all_lanes(77, word, same);
      check(same && word === old_word, "refused rule writes change nothing", $sformatf("(%016h)", word));
      write_rule(77, new_word);
      read_rule_all_lanes(77, word, same);
      check(same && word === new_word, "rule write after the clear reaches every lane", $sformatf("(%016h)", word));

      // Core reset at points across a rule write's handshake
      for (int trial = 0; trial < 3; trial++) begin
        int index;
        index = 200 + trial;
        old_word = model.read_rule(index);
        new_word = {random32(), random32()};
        new_word[63] = 1'b1;
        stage_rule(index, new_word);
        fork
          command(OP_WRITE, slverr, waits, aborted);
          begin
            wait_pclk(1 + 2 * trial);
            core_reset_assert();
            wait_clk(30);
            core_reset_release();
          end
        join
        wait_idle("after a core reset during a rule write");
        check_rule_outcome($sformatf("rule write cut by a core reset (%0d)", trial), index, old_word, new_word,
                           slverr, aborted);
      end

      // Traffic resumes on the same rules
      reg_write(CTRL, 32'd1);
      random_traffic(flows, 100, 8, 64, 10);
      drain("traffic after the rule-write resets");
      rpt_mode = RPT_ON;

      // A clear still running when the core reset asserts ends with PSLVERR within the reset
      reg_write(CTRL, 32'd0);
      wait_idle("before the cut clear");
      reset_cycle = -1;
      release_cycle = -1;
      fork
        begin
          command(OP_CLEAR, slverr, waits, aborted);
          done_cycle = cycle;
        end
        begin
          wait_pclk(60);
          core_reset_assert();
          reset_cycle = cycle;
          wait_pclk(40);
          release_cycle = cycle;
          core_reset_release();
        end
      join
      check(slverr && done_cycle > reset_cycle && done_cycle <= release_cycle,
            "rule clear running at a core reset ends with PSLVERR",
            $sformatf("(PSLVERR %b, ended %0d cycles after the reset, which lasted %0d)", slverr,
                      done_cycle - reset_cycle, release_cycle - reset_cycle));
      wait_idle("after the cut clear");
      clear_rules();
      read_rule_all_lanes(below(1024), word, same);
      ok = same && word === 64'h0;
      for (int i = 0; i < 4; i++) begin
        int lane;
        lane = below(8);
        read_rule(below(1024), lane / 2, lane % 2, word, same);
        ok &= word === 64'h0;
      end
      check(ok, "rule clear after a cut clear zeroes the table");
    endtask

    static task automatic test_apb_reset();
      indexed_rule_t rules [$];
      logic [15:0]   flows [$];
      logic [31:0]   value;
      logic [63:0]   old_word;
      logic [63:0]   new_word;
      logic          slverr;
      int            waits;
      bit            aborted;
      packet_c       packet;
      packet_c       next_packet;
      logic [7:0]    data [$];
      bit            ok;
      int            delays [8] = '{0, 1, 2, 3, 5, 7, 9, 11};

      cycle_limit = 40000;
      random_rules(rules, 30);
      load_rules(rules, 8, "random");
      new_flows(flows, 32);
      reg_write(CTRL, 32'd0);
      wait_idle("before the APB resets");

      // APB reset at points across a rule write's handshake, and a write in the first cycle after it
      foreach (delays[trial]) begin
        int index;
        index = 300 + trial * 7;
        old_word = model.read_rule(index);
        new_word = {random32(), random32()};
        new_word[63] = 1'b1;
        stage_rule(index, new_word);
        fork
          command(OP_WRITE, slverr, waits, aborted);
          begin
            wait_pclk(delays[trial]);
            apb_reset_assert();
          end
        join
        if (!aborted)
          $display("NOTE rule write %0d ended before the APB reset (PSLVERR %b)", trial, slverr);
        wait_pclk(5);
        apb_reset_release();
        reg_write(RULE_ADDR, 32'd1 << 10);
        reg_read(RULE_ADDR, value);
        check(value == 32'd1 << 10, $sformatf("write in the first cycle after an APB reset (%0d)", trial),
              $sformatf("(RULE_ADDR %08h)", value));
        check_rule_outcome($sformatf("rule write cut by an APB reset (%0d)", trial), index, old_word, new_word,
                           slverr, aborted);
      end

      // Register values after an APB reset, read in the first cycle after it
      new_word = rule_word(1, 4, 12'h9C3, 8'h5E, 8'hFF, 12'h000, 8'hFF, 1, 10'h3C3);
      write_rule(390, new_word);
      read_rule(390, 3, 1, old_word, ok);
      check(old_word === new_word, "rule read back from engine 3 lane 1", $sformatf("(%016h)", old_word));
      reg_write(RULE_WDATA_LO, 32'hDEAD_BEEF);
      reg_write(RULE_WDATA_HI, 32'h0123_4567);
      reg_write(RULE_ADDR, 32'h1ABC);
      reg_write(CTRL, 32'd1);
      apb_reset_assert();
      wait_pclk(5);
      apb_reset_release();
      reg_read(CTRL, value);
      ok = value == 32'h0;
      reg_read(RULE_ADDR, value);
      ok &= value == 32'h0;
      reg_read(RULE_WDATA_LO, value);
      ok &= value == 32'h0;
      reg_read(RULE_WDATA_HI, value);
      ok &= value == 32'h0;
      reg_read(RULE_RDATA_LO, value);
      ok &= value == 32'h0;
      reg_read(RULE_RDATA_HI, value);
      ok &= value == 32'h0;
      check(ok && apb_reset_errors == 0, "register values after an APB reset");

      // APB reset in the middle of a packet: the packet finishes, the next one waits for ENABLE
      reg_write(CTRL, 32'd1);
      random_traffic(flows, 30, 8, 48, 0);
      for (int i = 0; i < 64; i++)
        data.push_back(random_byte());
      packet = packet_of(flows[0], data);
      packet.beats[3].gap = 400;
      send(packet);
      next_packet = random_packet(flows[1], 24);
      send(next_packet);
      while (packet.beats_accepted < 3)
        @(posedge clk);
      apb_reset_assert();
      wait_pclk(5);
      apb_reset_release();
      wait_clk(500);
      check(packet.end_cycle >= 0, "packet in flight at an APB reset is taken to TLAST",
            $sformatf("(%0d of 8 beats)", packet.beats_accepted));
      check(next_packet.start_cycle < 0, "no packet starts after an APB reset clears ENABLE");
      wait_idle("after the APB reset in mid-packet");
      new_word = rule_word(1, 2, 12'h777, 8'h01, 8'hFF, 12'h000, 8'hFF, 0, 10'h001);
      stage_rule(500, new_word);
      command(OP_WRITE, slverr, waits, aborted);
      check(!slverr && !aborted, "rule write after the APB reset and drain", $sformatf("(PSLVERR %b)", slverr));
      if (!slverr && !aborted)
        model.write_rule(500, new_word);
      reg_write(CTRL, 32'd1);
      drain("traffic after an APB reset in mid-packet");
    endtask

    static task automatic test_enable();
      indexed_rule_t rules [$];
      logic [15:0]   flows [$];
      logic [31:0]   value;
      logic [63:0]   word;
      logic [63:0]   old_word;
      logic [63:0]   new_word;
      bit            same;
      bit            ok;
      logic          slverr;
      int            waits;
      bit            aborted;
      packet_c       packet;
      packet_c       next_packet;
      logic [7:0]    data [$];
      logic [31:0]   low_before;
      logic [31:0]   high_before;

      cycle_limit = 40000;
      random_rules(rules, 30);
      load_rules(rules, 8, "random");
      new_flows(flows, 64);

      // Register access rules
      reg_write(CTRL, 32'hFFFF_FFFF);
      reg_read(CTRL, value);
      ok = value[0] == 1'b1;
      reg_write(CTRL, 32'h0);
      reg_read(CTRL, value);
      ok &= value[0] == 1'b0;
      reg_write(RULE_ADDR, 32'h0000_1FFF);
      reg_read(RULE_ADDR, value);
      ok &= value[12:0] == 13'h1FFF;
      reg_write(RULE_ADDR, 32'h0000_0A5A);
      reg_read(RULE_ADDR, value);
      ok &= value[12:0] == 13'h0A5A;
      reg_write(RULE_WDATA_LO, 32'hA5C3_0F96);
      reg_read(RULE_WDATA_LO, value);
      ok &= value == 32'hA5C3_0F96;
      reg_write(RULE_WDATA_HI, 32'h5A3C_F069);
      reg_read(RULE_WDATA_HI, value);
      ok &= value == 32'h5A3C_F069;
      reg_read(RULE_ADDR | 12'h003, value);
      ok &= value[12:0] == 13'h0A5A;
      check(ok, "register read and write");

      reg_read(12'h020, value, 1'b1);
      reg_write(12'h020, 32'h1, 1'b1);
      reg_read(12'hFFC, value, 1'b1);
      reg_write(12'h800, 32'h1, 1'b1);
      reg_read(CTRL, value);
      ok = value == 32'h0;
      reg_read(RULE_RDATA_LO, low_before);
      reg_read(RULE_RDATA_HI, high_before);
      reg_write(STATUS, 32'hFFFF_FFFF, 1'b1);
      reg_write(RULE_RDATA_LO, ~low_before, 1'b1);
      reg_write(RULE_RDATA_HI, ~high_before, 1'b1);
      reg_read(RULE_RDATA_LO, value);
      ok &= value == low_before;
      reg_read(RULE_RDATA_HI, value);
      ok &= value == high_before;
      reg_read(RULE_CMD, value, 1'b1);
      reg_read(STATUS, value);
      ok &= value == 32'h1;
      command(0, slverr, waits, aborted);
      ok &= slverr === 1'b1;
      check(ok, "unmapped, read-only and RULE_CMD errors");

      // A rule command with ENABLE set is refused even when idle
      old_word = model.read_rule(600);
      new_word = rule_word(1, 1, 12'h321, 8'h22, 8'hFF, 12'h000, 8'hFF, 1, 10'h155);
      stage_rule(600, new_word);
      reg_write(CTRL, 32'd1);
      wait_clk(40);
      command(OP_WRITE, slverr, waits, aborted);
      check(slverr === 1'b1, "rule write with ENABLE set refused", $sformatf("(PSLVERR %b)", slverr));
      command(OP_CLEAR, slverr, waits, aborted);
      check(slverr === 1'b1, "rule clear with ENABLE set refused", $sformatf("(PSLVERR %b)", slverr));
      reg_write(CTRL, 32'd0);
      read_rule_all_lanes(600, word, same);
      check(same && word === old_word, "refused commands change nothing", $sformatf("(%016h)", word));
      reg_write(CTRL, 32'd1);

      // ENABLE cleared after 3 beats of an 8-beat packet
      random_traffic(flows, 30, 8, 48, 0);
      for (int i = 0; i < 64; i++)
        data.push_back(random_byte());
      packet = packet_of(flows[0], data);
      packet.beats[3].gap = 400;
      send(packet);
      next_packet = random_packet(flows[1], 24);
      send(next_packet);
      while (packet.beats_accepted < 3)
        @(posedge clk);
      reg_write(CTRL, 32'd0);
      wait_clk(500);
      check(packet.end_cycle >= 0, "packet started before ENABLE cleared is taken to TLAST",
            $sformatf("(%0d of 8 beats)", packet.beats_accepted));
      check(next_packet.start_cycle < 0, "no packet starts with ENABLE clear");
      wait_idle("after ENABLE cleared in mid-packet");
      reg_read(STATUS, value);
      old_word = model.read_rule(601);
      new_word = rule_word(1, 5, 12'h456, 8'h33, 8'hF0, 12'h000, 8'hFF, 1, 10'h166);
      stage_rule(601, new_word);
      command(OP_WRITE, slverr, waits, aborted);
      check(!slverr && !aborted, "rule write after ENABLE cleared and the core drained",
            $sformatf("(PSLVERR %b, STATUS %08h)", slverr, value));
      if (!slverr && !aborted)
        model.write_rule(601, new_word);
      reg_write(CTRL, 32'd1);
      drain("traffic after ENABLE cleared in mid-packet");

      // Rule write right after clearing ENABLE with traffic in flight
      old_word = model.read_rule(602);
      new_word = rule_word(1, 7, 12'h789, 8'h44, 8'hFF, 12'h000, 8'hFF, 1, 10'h177);
      rpt_mode = RPT_OFF;
      random_traffic(flows, 100, 16, 64, 5);
      while (packets_started <= 40)
        @(posedge clk);
      wait_clk(50);
      stage_rule(602, new_word);
      reg_write(CTRL, 32'd0);
      command(OP_WRITE, slverr, waits, aborted);
      check(slverr === 1'b1, "rule write right after clearing ENABLE in traffic refused",
            $sformatf("(PSLVERR %b after %0d wait states)", slverr, waits));
      reg_read(STATUS, value);
      check(value[0] == 1'b0, "STATUS.IDLE clear with traffic in flight", $sformatf("(%08h)", value));
      rpt_mode = RPT_ON;
      wait_reports("refused write", 20000);
      wait_idle("after the refused write");
      read_rule_all_lanes(602, word, same);
      check(same && word === old_word, "rule refused in traffic is unchanged", $sformatf("(%016h)", word));
      write_rule(602, new_word);
      reg_write(CTRL, 32'd1);
      drain("traffic after the refused write");
    endtask

    static task automatic test_rules();
      indexed_rule_t rules [$];
      logic [15:0]   flows [$];
      logic [63:0]   word;
      bit            same;
      bit            ok;
      int            mismatches;
      int            nonzero;

      cycle_limit = 60000;

      // The macros power up random: read some raw words, then clear
      reg_write(CTRL, 32'd0);
      nonzero = 0;
      for (int i = 0; i < 8; i++) begin
        read_rule(below(1024), i / 2, i % 2, word, ok);
        if (word != 0)
          nonzero++;
      end
      $display("NOTE %0d of 8 rule words read before the first clear are not zero", nonzero);
      clear_rules();
      mismatches = 0;
      for (int i = 0; i < 3; i++) begin
        read_rule_all_lanes(below(1024), word, same);
        if (!same || word !== 64'h0)
          mismatches++;
      end
      for (int i = 0; i < 16; i++) begin
        int lane;
        lane = below(8);
        read_rule(below(1024), lane / 2, lane % 2, word, ok);
        if (word !== 64'h0)
          mismatches++;
      end
      check(mismatches == 0, "clear zeroes every lane", "(3 indexes in 8 lanes, 16 in one lane)");

      // Random rules with priorities and masks, read back in random lanes
      random_rules(rules, 60);
      foreach (rules[i])
        write_rule(rules[i].index, rules[i].word);
      mismatches = 0;
      for (int i = 0; i < 32; i++) begin
        int index;
        int lane;
        index = rules[below(rules.size())].index;
        lane = below(8);
        read_rule(index, lane / 2, lane % 2, word, ok);
        if (word !== model.read_rule(index))
          mismatches++;
      end
      for (int i = 0; i < 2; i++) begin
        int index;
        index = rules[below(rules.size())].index;
        read_rule_all_lanes(index, word, same);
        if (!same || word !== model.read_rule(index))
          mismatches++;
      end
      check(mismatches == 0, "random rules read back", $sformatf("(%0d rules, 32 in one lane, 2 in all)",
                                                                 rules.size()));

      // Traffic over the buckets: rules never written must never hit
      reg_write(CTRL, 32'd1);
      new_flows(flows, 96);
      rpt_mode = RPT_RANDOM;
      rpt_percent = 80;
      random_traffic(flows, 200, 1, 96, 10);
      drain("random rules");
      $display("NOTE %0d of %0d bytes hit a rule", model.rule_hits_seen, model.bytes_scanned);

      // A second set on the same states after another clear
      rules.delete();
      random_rules(rules, 30, 1'b1);
      load_rules(rules, 8, "second random set");
      random_traffic(flows, 150, 1, 96, 10);
      drain("second random set");
      rpt_mode = RPT_ON;
    endtask

    // One lane's word at an index against the word it must hold
    static task automatic expect_rule(int index, int lane, logic [63:0] expected, string name, output bit match);
      logic [63:0] word;
      logic [63:0] previous_word;
      bit          ok;
      previous_word = last_rule_read;
      read_rule(index, lane / 2, lane % 2, word, ok);
      match = ok && word === expected;
      if (!match && word === previous_word) begin
        error($sformatf("%s: rule %03h lane %0d reads %016h, expected %016h, the same word as the read before", name,
                        index, lane, word, expected));
      end else if (!match) begin
        error($sformatf("%s: rule %03h lane %0d reads %016h, expected %016h", name, index, lane, word, expected));
      end
    endtask

    // A clear with RULE_ADDR and the write data still holding the last rule written
    static task automatic test_rule_clear_stale();
      logic [63:0] first_word;
      logic [63:0] last_word;
      logic [63:0] marker_word;
      logic [31:0] value;
      int          neighbours [4] = '{12'h001, 12'h065, 12'h067, 12'h3FF};
      int          marker_index;
      int          samples;
      int          mismatches;
      int          marker_misses;
      bit          match;
      bit          ok;

      cycle_limit = 40000;
      if (!$value$plusargs("samples=%d", samples))
        samples = 96;
      first_word = rule_word(1, 6, 12'h000, 8'h41, 8'hFF, 12'h3C5, 8'h0F, 1, 10'h001);
      last_word = 64'hA120_3485_BE59_6694;
      marker_index = 12'h2AA;
      marker_word = rule_word(1, 9, 12'hA5A, 8'h5A, 8'hFF, 12'h5A5, 8'hFF, 1, 10'h2AA);

      // Clear, then rule 0 and rule 0x066
      reg_write(CTRL, 32'd0);
      wait_idle("before the first clear");
      clear_rules();
      write_rule(0, first_word);
      write_rule(12'h066, last_word);
      mismatches = 0;
      expect_rule(0, 0, first_word, "before the second clear", match);
      mismatches += !match;
      expect_rule(12'h066, 7, last_word, "before the second clear", match);
      mismatches += !match;

      // RULE_ADDR back at the last write, as the load sequence leaves it
      reg_write(RULE_ADDR, 32'h066);
      reg_read(RULE_ADDR, value);
      ok = value == 32'h066;
      reg_read(RULE_WDATA_LO, value);
      ok &= value == last_word[31:0];
      reg_read(RULE_WDATA_HI, value);
      ok &= value == last_word[63:32];
      check(mismatches == 0 && ok, "rules 0x000 and 0x066 in place before the clear");

      clear_rules();

      // A marker read before each key read, so that a read which leaves RULE_RDATA alone cannot pass
      write_rule(marker_index, marker_word);
      marker_misses = 0;
      mismatches = 0;
      for (int lane = 0; lane < 8; lane++) begin
        expect_rule(marker_index, lane, marker_word, "marker", match);
        marker_misses += !match;
        expect_rule(0, lane, 64'h0, "after the clear", match);
        mismatches += !match;
      end
      check(mismatches == 0, "clear zeroes index 0x000 on every lane");
      mismatches = 0;
      for (int lane = 0; lane < 8; lane++) begin
        expect_rule(marker_index, lane, marker_word, "marker", match);
        marker_misses += !match;
        expect_rule(12'h066, lane, 64'h0, "after the clear", match);
        mismatches += !match;
      end
      check(mismatches == 0, "clear zeroes index 0x066 of RULE_ADDR on every lane");
      check(marker_misses == 0, "marker rule reads back between the key reads");

      // Neighbours and a sample (+samples=1024 reads every index of lane 0)
      mismatches = 0;
      foreach (neighbours[i])
        for (int lane = 0; lane < 8; lane++) begin
          expect_rule(neighbours[i], lane, 64'h0, "after the clear", match);
          mismatches += !match;
        end
      check(mismatches == 0, "clear zeroes indexes 0x001, 0x065, 0x067 and 0x3FF on every lane");
      mismatches = 0;
      for (int i = 0; i < samples; i++) begin
        int index;
        int lane;
        index = samples >= 1024 ? i % 1024 : below(1024);
        lane = samples >= 1024 ? 0 : below(8);
        expect_rule(index, lane, index == marker_index ? marker_word : 64'h0, "after the clear", match);
        mismatches += !match;
      end
      check(mismatches == 0, "clear zeroes the sampled indexes", $sformatf("(%0d reads)", samples));
    endtask

    // Core reset falling at fixed steps across a rule write. Lanes are read alternately with another index that
    // holds a different word, so each read must change RULE_RDATA to pass: the even lanes of an accepted write
    // right after it, its odd lanes next to the following accepted write.
    static task automatic test_rule_write_core_reset();
      logic [63:0] marker_word;
      logic [63:0] word;
      logic [63:0] written [int];
      real         offset_of [int];
      bit          lost_at [int];
      logic        slverr;
      int          waits;
      bit          aborted;
      bit          match;
      int          marker_index;
      int          pending;
      int          step_ps;
      int          last_ps;
      int          point;
      int          refused;
      int          lost;
      int          corrupt;

      if (!$value$plusargs("step_ps=%d", step_ps))
        step_ps = 500;
      last_ps = 32000;
      cycle_limit = 2000 + (last_ps / step_ps + 1) * 1200;
      marker_index = 12'h0AA;
      marker_word = rule_word(1, 15, 12'hC3C, 8'hA5, 8'hFF, 12'h3C3, 8'h00, 0, 10'h0AA);

      reg_write(CTRL, 32'd0);
      wait_idle("before the sweep");
      clear_rules();
      write_rule(marker_index, marker_word);

      pending = -1;
      point = 0;
      refused = 0;
      corrupt = 0;
      for (int offset_ps = 0; offset_ps <= last_ps; offset_ps += step_ps) begin
        int  index;
        real offset;
        index = 12'h100 + point;
        offset = offset_ps / 1000.0;
        word = {random32(), random32()};
        word[63:56] = 8'hB5;
        word[55:48] = point[7:0];
        word[7:0] = point[7:0];
        stage_rule(index, word);

        // Offsets count from the falling pclk edge that starts the setup phase of RULE_CMD
        fork
          command(OP_WRITE, slverr, waits, aborted);
          begin
            wait (apb_psel && apb_pwrite && apb_paddr == RULE_CMD);
            #(offset);
            rst_n = 1'b0;
            wait_clk(6);
            core_reset_release();
          end
        join

        // STATUS lags a short core reset by its synchronizers, so it is polled only after the flow-table clear
        wait_clk(CLEAR_CYCLES + 8);
        wait_idle("after a core reset during a rule write", 2000);
        $display("NOTE core reset %5.2f ns into rule write %03h: PSLVERR %b after %0d wait states", offset, index,
                 slverr, waits);

        if (!slverr && !aborted) begin
          written[index] = word;
          offset_of[index] = offset;
          lost_at[index] = 1'b0;
          for (int lane = 0; lane < 8; lane++) begin
            if (lane % 2 == 0) begin
              expect_rule(index, lane, word, $sformatf("write with the core reset %0.2f ns in ended with PSLVERR 0",
                                                      offset), match);
              lost_at[index] |= !match;
            end else if (pending >= 0) begin
              expect_rule(pending, lane, written[pending],
                          $sformatf("write with the core reset %0.2f ns in ended with PSLVERR 0",
                                    offset_of[pending]), match);
              lost_at[pending] |= !match;
            end else begin
              expect_rule(marker_index, lane, marker_word, "marker", match);
            end
          end
          pending = index;
        end else begin
          logic [63:0] lane_word;
          read_rule(index, (point % 8) / 2, point % 2, lane_word, match);
          refused++;
          if (lane_word === word)
            $display("NOTE write %03h ended with PSLVERR 1 but is in lane %0d", index, point % 8);
          else if (lane_word !== 64'h0) begin
            corrupt++;
            error($sformatf("write with the core reset %0.2f ns in: rule %03h lane %0d reads %016h, neither 0 nor %016h",
                            offset, index, point % 8, lane_word, word));
          end
        end
        point++;
      end

      // Odd lanes of the last accepted write
      if (pending >= 0) begin
        for (int lane = 1; lane < 8; lane += 2) begin
          expect_rule(marker_index, lane - 1, marker_word, "marker", match);
          expect_rule(pending, lane, written[pending],
                      $sformatf("write with the core reset %0.2f ns in ended with PSLVERR 0", offset_of[pending]),
                      match);
          lost_at[pending] |= !match;
        end
      end
      lost = 0;
      foreach (lost_at[index])
        if (lost_at[index]) begin
          lost++;
          $display("NOTE write %03h with the core reset %0.2f ns in not read back in every lane", index,
                   offset_of[index]);
        end
      check(lost == 0 && corrupt == 0, "rule write cut by a core reset: PSLVERR 1 or stored in every lane",
            $sformatf("(%0d points every %0d ps: %0d PSLVERR 1, %0d PSLVERR 0 of which %0d not read back, %0d corrupt)",
                      point, step_ps, refused, written.size(), lost, corrupt));
    endtask

    // APB reset in the middle of a clear, then at once a write or a read of a known rule. The new request waits for
    // the clear's acknowledge to fall and must then be carried out.
    static task automatic test_rule_apb_reset_clear();
      int          offsets [3] = '{20, 300, 900};
      int          indexes [4] = '{12'h2E3, 12'h04B, 12'h100, 12'h3FF};
      logic [63:0] old_words [4];
      logic [63:0] marker_word;
      logic [63:0] word;
      logic [63:0] first_read;
      logic [63:0] later_read;
      logic [31:0] low;
      logic [31:0] high;
      logic        slverr;
      int          waits;
      bit          aborted;
      bit          match;
      bit          ok;
      bit          cleared;
      int          marker_index;
      int          store_misses;
      int          clear_misses;

      cycle_limit = 40000;
      old_words[0] = 64'h8800_0000_0008_07FF;
      old_words[1] = rule_word(1, 3, 12'h04B, 8'h4B, 8'hFF, 12'h0B4, 8'hFF, 1, 10'h04B);
      old_words[2] = rule_word(1, 2, 12'h100, 8'h10, 8'hF0, 12'h001, 8'h0F, 0, 10'h100);
      old_words[3] = rule_word(1, 1, 12'h3FF, 8'hFF, 8'h0F, 12'h3FE, 8'hFF, 1, 10'h3FF);
      marker_index = 12'h155;
      marker_word = rule_word(1, 12, 12'h555, 8'h55, 8'hFF, 12'h0AA, 8'h00, 1, 10'h155);

      reg_write(CTRL, 32'd0);
      wait_idle("before the cut clears");
      clear_rules();

      for (int trial = 0; trial < 6; trial++) begin
        bit    read_case;
        int    lane;
        int    offset;
        string name;
        read_case = trial >= 3;
        offset = offsets[trial % 3];
        lane = (3 * trial + 1) % 8;
        if (read_case)
          name = $sformatf("read after an APB reset %0d ns into a clear", offset);
        else
          name = $sformatf("write after an APB reset %0d ns into a clear", offset);

        // Known rules, and the core's read data left at the rule of 0x2E3
        foreach (indexes[i])
          write_rule(indexes[i], old_words[i]);
        expect_rule(12'h2E3, lane, old_words[0], "before the clear", match);

        // The clear is issued with RULE_ADDR and the write data at 0, so that only the APB reset decides what the
        // table holds afterwards. The clear with other operands is judged by rule_clear_stale.
        stage_rule(0, 64'h0);

        fork
          command(OP_CLEAR, slverr, waits, aborted);
          begin
            wait (apb_psel && apb_pwrite && apb_paddr == RULE_CMD);
            #(offset);
            presetn = 1'b0;
            wait_pclk(4);
            apb_reset_release();
          end
        join
        check(aborted, $sformatf("clear still running %0d ns in", offset));

        if (!read_case) begin
          word = rule_word(1, trial, 12'h800 | trial, 8'hB4, 8'hFF, 12'h04B, 8'hFF, 1, 10'h300 | trial);
          stage_rule(12'h04B, word);
          command(OP_WRITE, slverr, waits, aborted);
          $display("NOTE %s: PSLVERR %b after %0d wait states", name, slverr, waits);

          // How the clear ended, then every lane of 0x04B beside another loaded rule
          read_rule(12'h3FF, lane / 2, lane % 2, later_read, ok);
          cleared = later_read === 64'h0;
          store_misses = 0;
          clear_misses = !(cleared || later_read === old_words[3]);
          for (int l = 0; l < 8; l++) begin
            int k;
            k = l % 3 == 1 ? 2 : (l % 3 == 2 ? 3 : 0);
            expect_rule(12'h04B, l, word, name, match);
            store_misses += !match;
            expect_rule(indexes[k], l, cleared ? 64'h0 : old_words[k], "cut clear", match);
            clear_misses += !match;
          end
          check(!slverr && !aborted && store_misses == 0, {name, " is stored in every lane"},
                $sformatf("(PSLVERR %b after %0d wait states, %0d lanes without it)", slverr, waits, store_misses));
        end else begin
          reg_write(RULE_ADDR, {19'd0, lane[2:0], 10'h2E3});
          command(OP_READ, slverr, waits, aborted);
          reg_read(RULE_RDATA_LO, low);
          reg_read(RULE_RDATA_HI, high);
          first_read = {high, low};
          $display("NOTE %s: PSLVERR %b after %0d wait states, RULE_RDATA %016h", name, slverr, waits, first_read);

          // How the clear ended, then the same rule again after a marker read
          read_rule(12'h3FF, lane / 2, lane % 2, later_read, ok);
          cleared = later_read === 64'h0;
          clear_misses = !(cleared || later_read === old_words[3]);
          write_rule(marker_index, marker_word);
          expect_rule(marker_index, lane, marker_word, "marker", match);
          read_rule(12'h2E3, lane / 2, lane % 2, later_read, ok);
          clear_misses += later_read !== (cleared ? 64'h0 : old_words[0]);
          expect_rule(12'h100, (lane + 1) % 8, cleared ? 64'h0 : old_words[2], "cut clear", match);
          clear_misses += !match;
          check(!slverr && !aborted && first_read === later_read, {name, " returns the rule"},
                $sformatf("(PSLVERR %b after %0d wait states, read %016h, the rule reads %016h later)", slverr, waits,
                          first_read, later_read));
        end
        check(clear_misses == 0, $sformatf("clear cut %0d ns in completes or has no effect", offset),
              cleared ? "(completed)" : "(no effect)");
      end
    endtask

  endclass

  // Core clock from +period_ns, APB clock at 4.0 ns with an odd phase
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.337;
    forever #2.0 pclk = ~pclk;
  end

  always @(negedge clk)
    cycle <= cycle + 1;

  always @(negedge pclk)
    pcycle <= pcycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("CHECK %-44s FAIL run passed %0d cycles", "watchdog", cycle_limit);
      error_count++;
      bench::dump_state();
      bench::finish_run();
    end
  end

  // Stream driver
  initial begin : stream_driver
    forever begin
      @(posedge clk);
      if (s_axis_tvalid) begin
        valid_cycles++;
        if (!s_axis_tready)
          stall_cycles++;
      end
      if (s_axis_tvalid && s_axis_tready && current != null)
        bench::accept_beat();
      @(negedge clk);
      bench::drive_stream();
      s_axis_tdata <= stream_tdata;
      s_axis_tkeep <= stream_tkeep;
      s_axis_tlast <= stream_tlast;
      s_axis_tuser <= stream_tuser;
      s_axis_tvalid <= stream_tvalid;
    end
  end

  // rpt_ready
  always @(negedge clk) begin
    case (rpt_mode)
      RPT_ON:       rpt_ready <= 1'b1;
      RPT_OFF:      rpt_ready <= 1'b0;
      RPT_RANDOM:   rpt_ready <= bench::chance(rpt_percent);
      RPT_PULSE:    rpt_ready <= (cycle % rpt_period) == 0;
      RPT_SCHEDULE: rpt_ready <= (cycle % (rpt_low_cycles + rpt_high_cycles)) >= rpt_low_cycles;
      default:      rpt_ready <= 1'b1;
    endcase
  end

  // Report checker and core-reset monitor
  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to)
      $display("PORTS %0d tvalid %b tready %b tuser %04h tkeep %02h tlast %b tdata %016h rpt %b %b %04h %0d %03h",
               cycle, s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tkeep, s_axis_tlast, s_axis_tdata,
               rpt_valid, rpt_ready, rpt_flow, rpt_offset, rpt_id);

    if (rpt_valid && rpt_ready && checks_armed)
      bench::check_report(rpt_flow, rpt_offset, rpt_id);

    // A report is held until accepted
    if (hold_armed && rst_n) begin
      if (!rpt_valid || {rpt_flow, rpt_offset, rpt_id} != held_report) begin
        hold_errors++;
        bench::error($sformatf("report dropped or changed before acceptance: held %011h, now valid %b %011h",
                               held_report, rpt_valid, {rpt_flow, rpt_offset, rpt_id}));
      end
    end
    hold_armed = rpt_valid && !rpt_ready && rst_n && core_reset_edges == 0 && checks_armed;
    held_report = {rpt_flow, rpt_offset, rpt_id};

    // Registers clear within two edges of the reset pin, so the ports are judged from the third
    if (!rst_n) begin
      core_reset_edges++;
      since_core_release = 0;
    end else begin
      if (core_reset_edges > 0) begin
        reset_flushed = 1'b0;
        first_accept_after_release = -1;
      end
      core_reset_edges = 0;
      since_core_release++;
    end
    if (core_reset_edges >= 3 && (s_axis_tready || rpt_valid)) begin
      reset_port_errors++;
      bench::error($sformatf("during core reset: s_axis_tready %b rpt_valid %b", s_axis_tready, rpt_valid));
    end
    if (rst_n && since_core_release <= CLEAR_CYCLES && s_axis_tready) begin
      clear_window_errors++;
      bench::error($sformatf("s_axis_tready high %0d cycles after a core reset, during the flow-table clear",
                             since_core_release));
    end
  end

  // APB master: one process serves the queue of requests, so back-to-back accesses take two cycles each
  always @(posedge pclk) begin
    if (apb_state == APB_SETUP) begin
      apb_state = APB_ENABLE;
    end else if (apb_state == APB_ACCESS) begin
      if (!presetn || apb_pready) begin
        apb_done_aborted = !presetn;
        apb_done_rdata = presetn ? apb_prdata : '0;
        apb_done_slverr = presetn ? apb_pslverr : 1'b0;
        apb_done_waits = apb_waits;
        apb_done_serial = apb_current.serial;
        apb_accesses++;
        apb_state = APB_IDLE;
        ->apb_done;
      end else begin
        apb_waits++;
        if (apb_waits > APB_WAIT_LIMIT)
          bench::abort_run($sformatf("APB access to %03h got no PREADY in %0d cycles", apb_current.address,
                                     APB_WAIT_LIMIT));
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_state == APB_ENABLE) begin
      apb_penable <= 1'b1;
      apb_state = APB_ACCESS;
    end else if (apb_state == APB_IDLE) begin
      if (apb_requests.size() > 0) begin
        apb_current = apb_requests.pop_front();
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_current.write;
        apb_paddr <= apb_current.address;
        apb_pwdata <= apb_current.write ? apb_current.wdata : bench::random32();
        apb_waits = 0;
        apb_state = APB_SETUP;
      end else begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    end
  end

  // PREADY stays low while the APB side is in reset
  always @(posedge pclk) begin
    if (!presetn)
      presetn_edges++;
    else
      presetn_edges = 0;
    if (presetn_edges >= 3 && apb_pready) begin
      apb_reset_errors++;
      bench::error("apb_pready high during the APB reset");
    end
  end

  // Main
  initial begin
    int seed;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_enable = $value$plusargs("trace_flow=%h", trace_flow);
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    foreach (test_name[i])
      random_state = random_state ^ (32'(test_name[i]) << (8 * (i % 4)));
    if (random_state == 0)
      random_state = 1;
    $display("RUN test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    bench::bring_up();
    case (test_name)
      "workload":              bench::test_workload();
      "short":                 bench::test_short();
      "promise":               bench::test_promise();
      "mixed":                 bench::test_mixed();
      "backpressure":          bench::test_backpressure();
      "nullbeats":             bench::test_nullbeats();
      "core_reset":            bench::test_core_reset();
      "apb_reset":             bench::test_apb_reset();
      "enable":                bench::test_enable();
      "rules":                 bench::test_rules();
      "rule_clear_stale":      bench::test_rule_clear_stale();
      "rule_write_core_reset": bench::test_rule_write_core_reset();
      "rule_apb_reset_clear":  bench::test_rule_apb_reset_clear();
      default:                 bench::error($sformatf("unknown test %s", test_name));
    endcase

    bench::check(hold_errors == 0, "reports held until accepted");
    bench::check(reset_port_errors == 0 && clear_window_errors == 0,
                 "s_axis_tready and rpt_valid around core resets");
    bench::check(apb_wait_errors == 0, "APB accesses without wait states",
                 $sformatf("(%0d accesses)", apb_accesses));
    bench::check(report_errors == 0, "every report matches the model",
                 $sformatf("(%0d reports, %0d lost to core resets)", reports_received, reports_lost_to_reset));
    bench::finish_run();
  end

endmodule
