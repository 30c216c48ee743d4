// Engine partition: two scan lanes, the event queue they share and the word credit return.
// Every port is registered at the boundary, and the engine never refuses cmd_, pld_ or rule_.
// Events leave one per cycle against the top's event credits, and a queue entry that holds a report
// and a packet end goes out as two events.
module rxa_engine #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         cmd_valid,
  input  wire [4:0]   cmd_ctx,
  input  wire [15:0]  cmd_flow,
  input  wire [11:0]  cmd_state,
  input  wire [7:0]   cmd_mask,

  input  wire         pld_valid,
  input  wire [4:0]   pld_ctx,
  input  wire [63:0]  pld_data,
  input  wire [3:0]   pld_count,
  input  wire         pld_last,

  output reg          crd_valid,
  output reg  [4:0]   crd_ctx,

  output reg          evt_valid,
  output reg          evt_end,
  output reg  [4:0]   evt_ctx,
  output reg  [15:0]  evt_flow,
  output reg  [15:0]  evt_offset,
  output reg  [9:0]   evt_id,
  output reg  [11:0]  evt_state,
  output reg  [7:0]   evt_mask,
  input  wire         evt_credit,

  input  wire         rule_valid,
  input  wire         rule_write,
  input  wire         rule_lane,
  input  wire [9:0]   rule_index,
  input  wire [63:0]  rule_wdata,
  output reg          rule_rvalid,
  output reg  [63:0]  rule_rdata,

  output reg          stat_idle,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  wire unused_scan = &{scan_en, scan_in, 1'b0};

  // Reset is registered like every other port, so its fan-out across the partition starts from a
  // flop and gets the whole cycle. Registers still clear two edges after the reset pin falls. The
  // input valid registers take the pin itself, so a transfer in the first cycle after reset is kept.
  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // input registers
  reg         cmd_valid_q;
  reg [4:0]   cmd_ctx_q;
  reg [15:0]  cmd_flow_q;
  reg [11:0]  cmd_state_q;
  reg [7:0]   cmd_mask_q;
  reg         pld_valid_q;
  reg [4:0]   pld_ctx_q;
  reg [63:0]  pld_data_q;
  reg [3:0]   pld_count_q;
  reg         pld_last_q;
  reg         rule_valid_q;
  reg         rule_write_q;
  reg         rule_lane_q;
  reg [9:0]   rule_index_q;
  reg [63:0]  rule_wdata_q;
  reg         evt_credit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      pld_valid_q <= 1'b0;
      rule_valid_q <= 1'b0;
      evt_credit_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      pld_valid_q <= pld_valid;
      rule_valid_q <= rule_valid;
      evt_credit_q <= evt_credit;
    end
  end

  wire cmd_clk;
  wire pld_clk;
  wire rule_clk;

  rxa_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (cmd_clk)
  );

  rxa_clock_gate u_pld_gate (
    .clk         (clk),
    .enable      (pld_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (pld_clk)
  );

  rxa_clock_gate u_rule_gate (
    .clk         (clk),
    .enable      (rule_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (rule_clk)
  );

  always @(posedge cmd_clk) begin
    cmd_ctx_q <= cmd_ctx;
    cmd_flow_q <= cmd_flow;
    cmd_state_q <= cmd_state;
    cmd_mask_q <= cmd_mask;
  end

  always @(posedge pld_clk) begin
    pld_ctx_q <= pld_ctx;
    pld_data_q <= pld_data;
    pld_count_q <= pld_count;
    pld_last_q <= pld_last;
  end

  always @(posedge rule_clk) begin
    rule_write_q <= rule_write;
    rule_lane_q <= rule_lane;
    rule_index_q <= rule_index;
    rule_wdata_q <= rule_wdata;
  end

  // lane signals
  wire [LANES-1:0] any_ready;
  wire [LANES-1:0] allow;
  wire [LANES-1:0] pick;
  wire [LANES-1:0] reserve_return;
  wire [LANES-1:0] retire_valid;
  wire [4*LANES-1:0] retire_ctx;
  wire [LANES-1:0] push_valid;
  wire [LANES-1:0] push_report;
  wire [LANES-1:0] push_end;
  wire [LANES-1:0] push_byte;
  wire [4*LANES-1:0] push_ctx;
  wire [16*LANES-1:0] push_offset;
  wire [10*LANES-1:0] push_id;
  wire [16*LANES-1:0] read_flow;
  wire [12*LANES-1:0] read_state;
  wire [8*LANES-1:0] read_mask;
  wire [LANES-1:0] busy_any;
  wire [64*LANES-1:0] lane_rdata;

  // event output
  wire        head_valid;
  wire [33:0] head_entry;
  wire        head_report = head_entry[33];
  wire        head_end = head_entry[32];
  wire        head_byte = head_entry[31];
  wire [4:0]  head_ctx = head_entry[30:26];
  wire [15:0] head_offset = head_entry[25:10];
  wire [9:0]  head_id = head_entry[9:0];
  wire [31:0] credit_pending;
  reg         second_beat;
  reg  [3:0]  credits;

  // A packet end waits until its context has no word credit left to return, so the top never sees
  // a credit of a packet after the packet's end, when it may already have restarted the context.
  wire end_beat = head_end & (~head_report | second_beat);
  wire end_held = end_beat & credit_pending[head_ctx];
  wire send = head_valid & (credits != 4'd0) & ~end_held;
  wire pop = send & (~head_report | ~head_end | second_beat);
  wire finish = send & end_beat;

  // The lanes are instantiated by name because the floorplan places their macros by instance path
  rxa_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .test_mode      (test_mode),
    .start_valid    (cmd_valid_q & ~cmd_ctx_q[4]),
    .start_ctx      (cmd_ctx_q[3:0]),
    .start_flow     (cmd_flow_q),
    .start_state    (cmd_state_q),
    .start_mask     (cmd_mask_q),
    .word_valid     (pld_valid_q & ~pld_ctx_q[4]),
    .word_ctx       (pld_ctx_q[3:0]),
    .word_data      (pld_data_q),
    .word_count     (pld_count_q),
    .word_last      (pld_last_q),
    .allow          (allow[0]),
    .any_ready      (any_ready[0]),
    .pick           (pick[0]),
    .retire_valid   (retire_valid[0]),
    .retire_ctx     (retire_ctx[3:0]),
    .push_valid     (push_valid[0]),
    .push_report    (push_report[0]),
    .push_end       (push_end[0]),
    .push_byte      (push_byte[0]),
    .push_ctx       (push_ctx[3:0]),
    .push_offset    (push_offset[15:0]),
    .push_id        (push_id[9:0]),
    .reserve_return (reserve_return[0]),
    .finish_valid   (finish & ~head_ctx[4]),
    .finish_ctx     (head_ctx[3:0]),
    .read_ctx       (head_ctx[3:0]),
    .read_flow      (read_flow[15:0]),
    .read_state     (read_state[11:0]),
    .read_mask      (read_mask[7:0]),
    .busy_any       (busy_any[0]),
    .rule_access    (rule_valid_q & (rule_write_q | ~rule_lane_q)),
    .rule_write     (rule_write_q),
    .rule_index     (rule_index_q),
    .rule_wdata     (rule_wdata_q),
    .rule_rdata     (lane_rdata[63:0])
  );

  rxa_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .test_mode      (test_mode),
    .start_valid    (cmd_valid_q & cmd_ctx_q[4]),
    .start_ctx      (cmd_ctx_q[3:0]),
    .start_flow     (cmd_flow_q),
    .start_state    (cmd_state_q),
    .start_mask     (cmd_mask_q),
    .word_valid     (pld_valid_q & pld_ctx_q[4]),
    .word_ctx       (pld_ctx_q[3:0]),
    .word_data      (pld_data_q),
    .word_count     (pld_count_q),
    .word_last      (pld_last_q),
    .allow          (allow[1]),
    .any_ready      (any_ready[1]),
    .pick           (pick[1]),
    .retire_valid   (retire_valid[1]),
    .retire_ctx     (retire_ctx[7:4]),
    .push_valid     (push_valid[1]),
    .push_report    (push_report[1]),
    .push_end       (push_end[1]),
    .push_byte      (push_byte[1]),
    .push_ctx       (push_ctx[7:4]),
    .push_offset    (push_offset[31:16]),
    .push_id        (push_id[19:10]),
    .reserve_return (reserve_return[1]),
    .finish_valid   (finish & head_ctx[4]),
    .finish_ctx     (head_ctx[3:0]),
    .read_ctx       (head_ctx[3:0]),
    .read_flow      (read_flow[31:16]),
    .read_state     (read_state[23:12]),
    .read_mask      (read_mask[15:8]),
    .busy_any       (busy_any[1]),
    .rule_access    (rule_valid_q & (rule_write_q | rule_lane_q)),
    .rule_write     (rule_write_q),
    .rule_index     (rule_index_q),
    .rule_wdata     (rule_wdata_q),
    .rule_rdata     (lane_rdata[127:64])
  );

  // event queue
  wire queue_empty;

  rxa_event_queue #(
    .DEPTH       (16),
    .DEPTH_WIDTH (4),
    .ENTRY_WIDTH (34)
  ) u_event_queue (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_mode   (test_mode),
    .any_ready0  (any_ready[0]),
    .any_ready1  (any_ready[1]),
    .allow0      (allow[0]),
    .allow1      (allow[1]),
    .reserve0    (pick[0]),
    .reserve1    (pick[1]),
    .return0     (reserve_return[0]),
    .return1     (reserve_return[1]),
    .push0       (push_valid[0]),
    .push0_entry ({push_report[0], push_end[0], push_byte[0], 1'b0, push_ctx[3:0], push_offset[15:0], push_id[9:0]}),
    .push1       (push_valid[1]),
    .push1_entry ({push_report[1], push_end[1], push_byte[1], 1'b1, push_ctx[7:4], push_offset[31:16], push_id[19:10]}),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .pop         (pop),
    .empty       (queue_empty)
  );

  // event credits
  always @(posedge clk) begin
    if (!rst_n_q) begin
      credits <= 4'd8;
      second_beat <= 1'b0;
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, evt_credit_q};
      if (send)
        second_beat <= head_report & head_end & ~second_beat;
    end
  end

  // An entry holds the offset of its pick, so the byte count is one more when the pick was a byte
  // and equal when it was an empty last word.
  wire [15:0] event_count = head_offset + {15'd0, head_byte};

  // event output registers
  wire        event_lane = head_ctx[4];
  wire [15:0] event_flow = event_lane ? read_flow[31:16] : read_flow[15:0];
  wire [11:0] event_state = event_lane ? read_state[23:12] : read_state[11:0];
  wire [7:0]  event_mask = event_lane ? read_mask[15:8] : read_mask[7:0];
  wire        event_clk;

  rxa_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (send | ~rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (event_clk)
  );

  always @(posedge clk) begin
    if (!rst_n_q)
      evt_valid <= 1'b0;
    else
      evt_valid <= send;
  end

  always @(posedge event_clk) begin
    if (!rst_n_q) begin
      evt_end <= 1'b0;
      evt_ctx <= 5'd0;
    end else begin
      evt_end <= end_beat;
      evt_ctx <= head_ctx;
    end
  end

  always @(posedge event_clk) begin
    evt_flow <= event_flow;
    evt_offset <= end_beat ? event_count : head_offset;
    evt_id <= end_beat ? 10'd0 : head_id;
    evt_state <= event_state;
    evt_mask <= event_mask;
  end

  // word credits
  wire       credit_send;
  wire [4:0] credit_ctx;
  wire       credit_empty;

  rxa_credit_queue u_credit_queue (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_mode   (test_mode),
    .retire0     (retire_valid[0]),
    .retire0_ctx (retire_ctx[3:0]),
    .retire1     (retire_valid[1]),
    .retire1_ctx (retire_ctx[7:4]),
    .send        (credit_send),
    .send_ctx    (credit_ctx),
    .pending     (credit_pending),
    .empty       (credit_empty)
  );

  always @(posedge clk) begin
    if (!rst_n_q) begin
      crd_valid <= 1'b0;
      crd_ctx <= 5'd0;
    end else begin
      crd_valid <= credit_send;
      crd_ctx <= credit_ctx;
    end
  end

  // rule read back
  reg        rule_read_d1;
  reg        rule_read_d2;
  reg        rule_lane_d1;
  reg [63:0] rule_read_data;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      rule_read_d1 <= 1'b0;
      rule_read_d2 <= 1'b0;
      rule_rvalid <= 1'b0;
    end else begin
      rule_read_d1 <= rule_valid_q & ~rule_write_q;
      rule_read_d2 <= rule_read_d1;
      rule_rvalid <= rule_read_d2;
    end
  end

  always @(posedge clk) begin
    rule_lane_d1 <= rule_lane_q;
  end

  wire read_data_clk;
  wire rdata_clk;

  rxa_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (rule_read_d1 | ~rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (read_data_clk)
  );

  rxa_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rule_read_d2 | ~rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always @(posedge read_data_clk) begin
    rule_read_data <= rule_lane_d1 ? lane_rdata[127:64] : lane_rdata[63:0];
  end

  always @(posedge rdata_clk) begin
    rule_rdata <= rule_read_data;
  end

  // idle
  always @(posedge clk) begin
    if (!rst_n_q)
      stat_idle <= 1'b0;
    else
      stat_idle <= ~cmd_valid_q & ~(|busy_any) & queue_empty & credit_empty;
  end

endmodule
