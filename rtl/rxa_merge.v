// Report merge: one eight-entry event queue per engine, served round robin onto the report port.
// Each pop returns an event credit to its engine. A packet end leaves for the dispatcher only when no
// report of its engine is still waiting in the report output, so the flow's next packet cannot start
// before the reports of this one have been accepted.
module rxa_merge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire [3:0]  evt_valid,
  input  wire [3:0]  evt_end,
  input  wire [19:0] evt_ctx,
  input  wire [63:0] evt_flow,
  input  wire [63:0] evt_offset,
  input  wire [39:0] evt_id,
  input  wire [47:0] evt_state,
  input  wire [31:0] evt_mask,
  output reg  [3:0]  evt_credit,

  output wire        rpt_valid,
  output reg  [15:0] rpt_flow,
  output reg  [15:0] rpt_offset,
  output reg  [9:0]  rpt_id,
  input  wire        rpt_ready,

  output reg         end_valid,
  output reg  [1:0]  end_engine,
  output reg  [4:0]  end_ctx,
  output reg  [15:0] end_flow,
  output reg  [11:0] end_state,
  output reg  [7:0]  end_mask,
  input  wire        end_ready,

  output reg         idle
);

  // Queue entry: end flag, flow, then offset and report ID for a report, or context, state and mask
  // for a packet end.
  localparam WIDTH = 43;

  reg  [3:0]  pop;
  wire [3:0]  queue_empty;
  wire [3:0]  pending;
  wire [3:0]  head_end;
  wire [171:0] heads;
  wire [3:0]  input_valid;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_engine
      reg              event_valid;
      reg  [WIDTH-1:0] event_word;
      wire [WIDTH-1:0] head;

      // Engine port register
      always @(posedge clk) begin
        if (!rst_n) begin
          event_valid <= 1'b0;
        end else begin
          event_valid <= evt_valid[g];
        end
      end

      assign input_valid[g] = event_valid;

      always @(posedge clk) begin
        if (evt_end[g]) begin
          event_word <= {1'b1, evt_flow[16*g +: 16], evt_ctx[5*g +: 5], evt_state[12*g +: 12], evt_mask[8*g +: 8], 1'b0};
        end else begin
          event_word <= {1'b0, evt_flow[16*g +: 16], evt_offset[16*g +: 16], evt_id[10*g +: 10]};
        end
      end

      // An event goes past its queue when the queue is empty
      rxa_queue #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (3)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (input_valid[g] && !(queue_empty[g] && pop[g])),
        .push_data (event_word),
        .pop       (pop[g] && !queue_empty[g]),
        .empty     (queue_empty[g]),
        .full      (),
        .head      (head)
      );

      assign heads[WIDTH*g +: WIDTH] = queue_empty[g] ? event_word : head;
      assign head_end[g] = heads[WIDTH*g + WIDTH - 1];
      assign pending[g] = input_valid[g] || !queue_empty[g];
    end
  endgenerate

  // Report output: the port register and one more entry behind it. The reset gates the valid at once,
  // so no report is offered at the edge that clears the flops.
  reg        report_valid;
  reg        spare_valid;
  reg [41:0] spare_report;
  reg [1:0]  rpt_engine;
  reg [1:0]  spare_engine;
  wire       report_room = !spare_valid;

  assign rpt_valid = report_valid && rst_n;

  // Reports of each engine still in the output
  wire [3:0] waiting = (report_valid ? (4'd1 << rpt_engine) : 4'd0) | (spare_valid ? (4'd1 << spare_engine) : 4'd0);

  // Round robin over the engines
  reg  [3:0] request;
  reg  [3:0] above_last;
  reg  [3:0] grant;
  reg  [1:0] grant_engine;
  reg  [3:0] above_grant;
  reg        any_request;
  reg        seen;
  integer    e;

  always @* begin
    for (e = 0; e < 4; e = e + 1) begin
      if (head_end[e]) begin
        request[e] = pending[e] && !end_valid && !waiting[e];
      end else begin
        request[e] = pending[e] && report_room;
      end
    end
    any_request = request != 4'd0;
    grant = 4'd0;
    seen = 1'b0;
    for (e = 0; e < 4; e = e + 1) begin
      if (request[e] && above_last[e] && !seen) begin
        grant[e] = 1'b1;
        seen = 1'b1;
      end
    end
    for (e = 0; e < 4; e = e + 1) begin
      if (request[e] && !seen) begin
        grant[e] = 1'b1;
        seen = 1'b1;
      end
    end
    grant_engine = 2'd0;
    seen = 1'b0;
    for (e = 0; e < 4; e = e + 1) begin
      if (grant[e]) begin
        grant_engine = e[1:0];
      end
      above_grant[e] = seen;
      seen = seen || grant[e];
    end
    pop = grant;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 4'd0;
    end else if (any_request) begin
      above_last <= above_grant;
    end
  end

  wire [WIDTH-1:0] chosen = heads[WIDTH*grant_engine +: WIDTH];
  wire             push_report = any_request && !chosen[WIDTH-1];
  wire             push_end = any_request && chosen[WIDTH-1];

  // Event credits, registered next to each engine
  always @(posedge clk) begin
    if (!rst_n) begin
      evt_credit <= 4'd0;
    end else begin
      evt_credit <= pop;
    end
  end

  // rpt_ready only steers the two output registers
  wire accepted = rpt_valid && rpt_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (accepted || !report_valid) begin
      report_valid <= spare_valid || push_report;
      spare_valid <= 1'b0;
    end else if (push_report) begin
      spare_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (accepted || !report_valid) begin
      if (spare_valid) begin
        {rpt_flow, rpt_offset, rpt_id} <= spare_report;
        rpt_engine <= spare_engine;
      end else if (push_report) begin
        {rpt_flow, rpt_offset, rpt_id} <= chosen[41:0];
        rpt_engine <= grant_engine;
      end
    end
    if (push_report) begin
      spare_report <= chosen[41:0];
      spare_engine <= grant_engine;
    end
  end

  // Packet end for the dispatcher
  always @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else if (push_end) begin
      end_valid <= 1'b1;
    end else if (end_ready) begin
      end_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (push_end) begin
      end_engine <= grant_engine;
      end_flow <= chosen[41:26];
      end_ctx <= chosen[25:21];
      end_state <= chosen[20:9];
      end_mask <= chosen[8:1];
    end
  end

  // Idle
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= queue_empty == 4'hF && input_valid == 4'd0 && !report_valid && !spare_valid && !end_valid;
    end
  end

endmodule
