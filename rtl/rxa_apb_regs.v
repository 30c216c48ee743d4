// APB register file and the pclk half of the rule-command handshake.
// Responses are registered, so an access is decoded in its setup phase and answered in its first access cycle.
// A RULE_CMD write copies the rule into the command registers, raises cmd_req a cycle later and keeps PREADY
// low until the synchronized acknowledge returns, or until the core reset is seen, which ends it with PSLVERR.
module rxa_apb_regs (
  input  wire        pclk,
  input  wire        presetn,
  input  wire        rst_n_core_pin,
  input  wire        test_mode,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        ctrl_enable,
  output wire        cmd_req,
  output reg  [1:0]  cmd_op,
  output reg  [12:0] cmd_addr,
  output reg  [63:0] cmd_wdata,
  input  wire        cmd_ack,
  input  wire        cmd_accept,
  input  wire [63:0] cmd_rdata,
  input  wire        core_idle
);

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_DONE   = 3'd1;
  localparam [2:0] STATE_LOAD   = 3'd2;
  localparam [2:0] STATE_LAUNCH = 3'd3;
  localparam [2:0] STATE_WAIT   = 3'd4;
  localparam [2:0] STATE_FINISH = 3'd5;

  localparam [2:0] WORD_CTRL          = 3'd0;
  localparam [2:0] WORD_STATUS        = 3'd1;
  localparam [2:0] WORD_RULE_ADDR     = 3'd2;
  localparam [2:0] WORD_RULE_WDATA_LO = 3'd3;
  localparam [2:0] WORD_RULE_WDATA_HI = 3'd4;
  localparam [2:0] WORD_RULE_CMD      = 3'd5;
  localparam [2:0] WORD_RULE_RDATA_LO = 3'd6;
  localparam [2:0] WORD_RULE_RDATA_HI = 3'd7;

  localparam [1:0] OP_READ  = 2'd2;

  reg  [2:0]  state;
  reg         pslverr_q;
  reg  [31:0] prdata_q;
  reg         req_q;
  reg         accept_q;
  reg         enable_q;
  reg  [12:0] rule_addr;
  reg  [31:0] wdata_lo;
  reg  [31:0] wdata_hi;
  reg  [31:0] rdata_lo;
  reg  [31:0] rdata_hi;
  reg  [31:0] read_value;

  wire core_rst_n_pclk;
  wire core_running;
  wire core_reset;
  wire ack_sync;
  wire idle_sync;

  // Core reset seen on pclk (reset scheme, then synchroniser). The reset synchronizer output asserts
  // asynchronously, and here it steers the state machine and PRDATA, so it is passed through one more
  // synchronizer before any logic uses it.
  rxa_reset_sync u_core_reset_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n_core_pin),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_pclk)
  );

  rxa_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_level (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (core_rst_n_pclk),
    .data_out (core_running)
  );

  assign core_reset = !core_running;

  // Acknowledge from the core (synchroniser). It resets to 1, so after an APB reset a new request waits
  // until the acknowledge of a command launched before the reset has been seen low.
  rxa_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (cmd_ack),
    .data_out (ack_sync)
  );

  // Core idle for STATUS (synchroniser, a level that software polls)
  rxa_sync #(
    .RESET_VALUE (1'b0)
  ) u_idle_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (core_idle),
    .data_out (idle_sync)
  );

  // Access decode (byte address bits 1:0 are ignored)
  wire [1:0] unused_byte_offset = apb_paddr[1:0];
  wire [2:0] word = apb_paddr[4:2];
  wire mapped = apb_paddr[11:5] == 7'd0;
  wire op_valid = apb_pwdata[1:0] != 2'd0;
  wire writable = word == WORD_CTRL || word == WORD_RULE_ADDR ||
                  word == WORD_RULE_WDATA_LO || word == WORD_RULE_WDATA_HI;

  wire read_ok = mapped && !apb_pwrite && word != WORD_RULE_CMD;
  wire write_ok = mapped && apb_pwrite && writable;
  wire command_ok = mapped && apb_pwrite && word == WORD_RULE_CMD && op_valid && !core_reset;

  wire write_strobe = state == STATE_DONE && apb_psel && apb_penable && write_ok;

  wire launch = state == STATE_LOAD && !core_reset && !ack_sync;
  wire read_done = state == STATE_FINISH && accept_q && cmd_op == OP_READ;

  always @(*) begin
    case (word)
      WORD_CTRL:          read_value = {31'd0, enable_q};
      WORD_STATUS:        read_value = {30'd0, core_reset, idle_sync};
      WORD_RULE_ADDR:     read_value = {19'd0, rule_addr};
      WORD_RULE_WDATA_LO: read_value = wdata_lo;
      WORD_RULE_WDATA_HI: read_value = wdata_hi;
      WORD_RULE_CMD:      read_value = 32'd0;
      WORD_RULE_RDATA_LO: read_value = rdata_lo;
      WORD_RULE_RDATA_HI: read_value = rdata_hi;
    endcase
  end

  // Transfer and handshake state
  always @(posedge pclk) begin
    if (!presetn) begin
      state <= STATE_IDLE;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      req_q <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (apb_psel) begin
            prdata_q <= read_ok ? read_value : 32'd0;
            pslverr_q <= !(read_ok || write_ok || command_ok);
            state <= command_ok ? STATE_LOAD : STATE_DONE;
          end
        end

        STATE_DONE: begin
          pslverr_q <= 1'b0;
          state <= STATE_IDLE;
        end

        STATE_LOAD: begin
          if (core_reset) begin
            pslverr_q <= 1'b1;
            state <= STATE_DONE;
          end else if (!ack_sync) begin
            state <= STATE_LAUNCH;
          end
        end

        STATE_LAUNCH: begin
          if (core_reset) begin
            pslverr_q <= 1'b1;
            state <= STATE_DONE;
          end else begin
            req_q <= 1'b1;
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (core_reset) begin
            req_q <= 1'b0;
            pslverr_q <= 1'b1;
            state <= STATE_DONE;
          end else if (ack_sync) begin
            req_q <= 1'b0;
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          pslverr_q <= !accept_q;
          state <= STATE_DONE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Command registers (qualified data towards clk). They are loaded one cycle before cmd_req rises and
  // only while the synchronized acknowledge is low, and presetn leaves them alone, so they never move
  // while the core may be sampling them.
  always @(posedge pclk) begin
    if (presetn && launch) begin
      cmd_op <= apb_pwdata[1:0];
      cmd_addr <= rule_addr;
      cmd_wdata <= {wdata_hi, wdata_lo};
    end
  end

  // Answer from the core (qualified data from clk). cmd_accept and cmd_rdata are held while cmd_ack is 1
  // and are taken only after the synchronized acknowledge has been seen.
  always @(posedge pclk) begin
    if (state == STATE_WAIT && ack_sync) begin
      accept_q <= cmd_accept;
    end
  end

  // Rule read-back data
  always @(posedge pclk) begin
    if (!presetn) begin
      rdata_lo <= 32'd0;
      rdata_hi <= 32'd0;
    end else if (read_done) begin
      rdata_lo <= cmd_rdata[31:0];
      rdata_hi <= cmd_rdata[63:32];
    end
  end

  // Software registers
  always @(posedge pclk) begin
    if (!presetn) begin
      enable_q <= 1'b0;
      rule_addr <= 13'd0;
      wdata_lo <= 32'd0;
      wdata_hi <= 32'd0;
    end else if (write_strobe) begin
      if (word == WORD_CTRL) begin
        enable_q <= apb_pwdata[0];
      end
      if (word == WORD_RULE_ADDR) begin
        rule_addr <= apb_pwdata[12:0];
      end
      if (word == WORD_RULE_WDATA_LO) begin
        wdata_lo <= apb_pwdata;
      end
      if (word == WORD_RULE_WDATA_HI) begin
        wdata_hi <= apb_pwdata;
      end
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = state == STATE_DONE;
  assign apb_pslverr = pslverr_q;
  assign ctrl_enable = enable_q;
  assign cmd_req = req_q;

endmodule
