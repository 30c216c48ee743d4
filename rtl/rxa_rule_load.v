// Core half of the rule-command handshake.
// Each new request is copied into core registers and accepted only when CTRL.ENABLE has been 0 here for
// 16 cycles and the core is idle. A write then goes to every engine at once, a read waits for the addressed
// engine's data, and a clear writes zero to every index, one a cycle. The acknowledge rises once accept and
// the read data are set, for a write or a clear only after its last write has reached the rule macros, and
// falls once the request has fallen. A command whose request fell before its answer runs to its end unanswered.
module rxa_rule_load (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctrl_enable,
  input  wire         cmd_req,
  input  wire [1:0]   cmd_op,
  input  wire [12:0]  cmd_addr,
  input  wire [63:0]  cmd_wdata,
  output reg          cmd_ack,
  output reg          cmd_accept,
  output reg  [63:0]  cmd_rdata,
  input  wire         core_idle,
  output wire         core_enable,
  output reg  [3:0]   rule_valid,
  output wire         rule_write,
  output wire         rule_lane,
  output wire [9:0]   rule_index,
  output wire [63:0]  rule_wdata,
  input  wire [3:0]   rule_rvalid,
  input  wire [255:0] rule_rdata
);

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_DECIDE  = 3'd1;
  localparam [2:0] STATE_READ    = 3'd2;
  localparam [2:0] STATE_RELEASE = 3'd3;
  localparam [2:0] STATE_CLEAR   = 3'd4;
  localparam [2:0] STATE_DRAIN   = 3'd5;

  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_CLEAR = 2'd3;

  reg  [2:0]  state;
  reg  [9:0]  clear_index;
  reg  [1:0]  drain_count;
  reg  [9:0]  index_q;
  reg         wipe;
  reg         withdrawn;
  reg  [4:0]  quiet_count;
  reg  [1:0]  op_q;
  reg  [12:0] addr_q;
  reg  [63:0] wdata_q;

  wire req_sync;

  // Request (synchroniser). The command registers behind it were loaded a pclk cycle before it rose.
  // It resets to 1, so RELEASE, entered at reset, waits until the request has really been seen low.
  rxa_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cmd_req),
    .data_out (req_sync)
  );

  // CTRL.ENABLE (synchroniser, a static level while rules load)
  rxa_sync #(
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ctrl_enable),
    .data_out (core_enable)
  );

  // Cycles since ENABLE fell, saturating at 16
  wire quiet = quiet_count[4];

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 5'd0;
    end else if (core_enable) begin
      quiet_count <= 5'd0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  // Command capture (qualified data from pclk, taken on the first cycle of the synchronized request)
  wire take = state == STATE_IDLE && req_sync;

  always @(posedge clk) begin
    if (take) begin
      op_q <= cmd_op;
      addr_q <= cmd_addr;
      wdata_q <= cmd_wdata;
    end
  end

  wire [1:0] engine = addr_q[12:11];
  wire allowed = quiet && core_idle;
  wire read_back = rule_rvalid[engine];

  wire clearing = state == STATE_CLEAR;

  // Rule port. Index and data are registered like rule_valid, so they stay aligned with it during a clear.
  always @(posedge clk) begin
    index_q <= clearing ? clear_index : addr_q[9:0];
    wipe <= clearing;
  end

  assign rule_write = op_q == OP_WRITE || op_q == OP_CLEAR;
  assign rule_lane = addr_q[10];
  assign rule_index = index_q;
  assign rule_wdata = wipe ? 64'd0 : wdata_q;

  // Request fallen since the command was taken
  always @(posedge clk) begin
    if (!rst_n) begin
      withdrawn <= 1'b0;
    end else if (take) begin
      withdrawn <= 1'b0;
    end else if (!req_sync) begin
      withdrawn <= 1'b1;
    end
  end

  wire dropped = withdrawn || !req_sync;

  // Execute and acknowledge. Reset enters RELEASE, so a request still up when the core leaves reset is
  // never taken. The APB side ends that command with PSLVERR and drops it, and cmd_accept cannot change
  // while an answer from before the reset may still be crossing. This relies on the core leaving reset
  // before the APB side sees it leave, which holds while clk is faster than pclk.
  // An APB reset drops the request without waiting for the acknowledge, and a new request may rise while
  // a read or a clear is still running. A command whose request fell before its answer therefore runs to
  // its end without an acknowledge, so that the next request cannot take its answer.
  // A write reaches the macros three cycles after rule_valid, through the port registers of rxa_top and
  // of the engine, and a core reset in between drops it. DRAIN holds the acknowledge until then.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_RELEASE;
      cmd_ack <= 1'b0;
      rule_valid <= 4'd0;
    end else begin
      rule_valid <= 4'd0;
      case (state)
        STATE_IDLE: begin
          if (req_sync) begin
            state <= STATE_DECIDE;
          end
        end

        STATE_DECIDE: begin
          if (!allowed) begin
            cmd_ack <= !dropped;
            state <= dropped ? STATE_IDLE : STATE_RELEASE;
          end else if (op_q == OP_CLEAR) begin
            state <= STATE_CLEAR;
          end else if (rule_write) begin
            rule_valid <= 4'b1111;
            state <= STATE_DRAIN;
          end else begin
            rule_valid <= 4'b0001 << engine;
            state <= STATE_READ;
          end
        end

        STATE_READ: begin
          if (read_back) begin
            cmd_ack <= !dropped;
            state <= dropped ? STATE_IDLE : STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          if (!req_sync) begin
            cmd_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_CLEAR: begin
          rule_valid <= 4'b1111;
          if (&clear_index) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (drain_count == 2'd2) begin
            cmd_ack <= !dropped;
            state <= dropped ? STATE_IDLE : STATE_RELEASE;
          end
        end

        default: begin
          state <= STATE_RELEASE;
        end
      endcase
    end
  end

  // Clear walk over every rule index
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= 10'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 10'd1;
    end else begin
      clear_index <= 10'd0;
    end
  end

  // Cycles in DRAIN
  always @(posedge clk) begin
    if (state == STATE_DRAIN) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      drain_count <= 2'd0;
    end
  end

  // Answer to the APB side. These hold their value through a core reset, so a capture on pclk that
  // overlaps the reset still sees stable data.
  always @(posedge clk) begin
    if (state == STATE_DECIDE && (!allowed || rule_write)) begin
      cmd_accept <= allowed;
    end else if (clearing) begin
      cmd_accept <= 1'b1;
    end else if (state == STATE_READ && read_back) begin
      cmd_accept <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_READ && read_back) begin
      cmd_rdata <= rule_rdata[{engine, 6'd0} +: 64];
    end
  end

endmodule
