// Dispatcher: gives every packet a context of its own and feeds packet starts and ends to the flow table.
// A free context on the lane with the fewest busy contexts, among lanes whose bank has a free page, is
// chosen in two registered steps and offered to the ingress. After an allocation the offer is withheld
// for two cycles, until the choice has caught up with the busy map. Packet ends go to the flow table
// ahead of queued starts, so a start never holds up the end that would free a context.
module rxa_dispatch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire [3:0]   page_ready,
  output wire         cand_valid,
  output reg  [1:0]   cand_engine,
  output reg          cand_lane,
  output reg  [3:0]   cand_ctx,
  input  wire         alloc_valid,
  input  wire [15:0]  alloc_flow,

  input  wire         end_valid,
  input  wire [1:0]   end_engine,
  input  wire [4:0]   end_ctx,
  input  wire [15:0]  end_flow,
  input  wire [11:0]  end_state,
  input  wire [7:0]   end_mask,
  output wire         end_ready,

  output wire         op_valid,
  output wire         op_end,
  output wire [15:0]  op_flow,
  output wire [6:0]   op_ctx,
  output wire [11:0]  op_state,
  output wire [7:0]   op_mask,
  input  wire         op_ready,

  input  wire         start_valid,
  input  wire [6:0]   start_ctx,
  input  wire [15:0]  start_flow,
  input  wire [11:0]  start_state,
  input  wire [7:0]   start_mask,
  input  wire         free_valid,
  input  wire [6:0]   free_ctx,

  output wire [3:0]   cmd_valid,
  output wire [19:0]  cmd_ctx,
  output wire [63:0]  cmd_flow,
  output wire [47:0]  cmd_state,
  output wire [31:0]  cmd_mask,

  output reg          idle
);

  // Busy map and busy count per lane (lane index = engine x 2 + lane)
  reg  [127:0] busy;
  reg  [39:0]  lane_count;
  reg          cand_ready;
  wire [6:0]   cand_id = {cand_engine, cand_lane, cand_ctx};
  wire         start_full;

  assign cand_valid = cand_ready && !start_full;

  // Masks are selected by their valid rather than shifted from it, so that an unknown index behind a
  // clear valid leaves no X in four-state simulation.
  wire [127:0] alloc_mask = alloc_valid ? (128'd1 << cand_id) : 128'd0;
  wire [127:0] free_mask = free_valid ? (128'd1 << free_ctx) : 128'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 128'd0;
    end else begin
      busy <= (busy | alloc_mask) & ~free_mask;
    end
  end

  integer n;

  always @(posedge clk) begin
    for (n = 0; n < 8; n = n + 1) begin
      if (!rst_n) begin
        lane_count[5*n +: 5] <= 5'd0;
      end else if (alloc_valid && cand_id[6:4] == n[2:0] && !(free_valid && free_ctx[6:4] == n[2:0])) begin
        lane_count[5*n +: 5] <= lane_count[5*n +: 5] + 5'd1;
      end else if (free_valid && free_ctx[6:4] == n[2:0] && !(alloc_valid && cand_id[6:4] == n[2:0])) begin
        lane_count[5*n +: 5] <= lane_count[5*n +: 5] - 5'd1;
      end
    end
  end

  // Tie-break turn. Equal counts are common, and a fixed preference left some lanes with more contexts
  // than the five that keep a lane busy, which slowed their packets and the flows queued behind them.
  // The preferred engine therefore moves on with every allocation and the preferred lane every four.
  reg [2:0] turn;

  always @(posedge clk) begin
    if (!rst_n) begin
      turn <= 3'd0;
    end else if (alloc_valid) begin
      turn <= turn + 3'd1;
    end
  end

  // Choice, step 1: the better lane of each engine and its lowest free context
  reg  [3:0]  pair_valid;
  reg  [19:0] pair_count;
  reg  [3:0]  pair_lane;
  reg  [15:0] pair_ctx;
  reg         pair_fresh;
  reg  [3:0]  first_free [0:7];
  reg  [7:0]  lane_open;
  reg  [3:0]  take_lane1;
  integer     e;
  integer     c;
  integer     m;
  integer     p;

  always @* begin
    for (e = 0; e < 8; e = e + 1) begin
      first_free[e] = 4'd0;
      for (c = 15; c >= 0; c = c - 1) begin
        if (!busy[16*e + c]) begin
          first_free[e] = c[3:0];
        end
      end
      lane_open[e] = !lane_count[5*e + 4];
    end
    for (e = 0; e < 4; e = e + 1) begin
      if (!lane_open[2*e]) begin
        take_lane1[e] = 1'b1;
      end else if (!lane_open[2*e+1]) begin
        take_lane1[e] = 1'b0;
      end else if (lane_count[10*e+5 +: 5] == lane_count[10*e +: 5]) begin
        take_lane1[e] = turn[2];
      end else begin
        take_lane1[e] = lane_count[10*e+5 +: 5] < lane_count[10*e +: 5];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 4'd0;
      pair_fresh <= 1'b0;
    end else begin
      pair_fresh <= !alloc_valid;
      for (m = 0; m < 4; m = m + 1) begin
        pair_valid[m] <= page_ready[m] && (lane_open[2*m] || lane_open[2*m+1]);
      end
    end
  end

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      pair_lane[p] <= take_lane1[p];
      pair_count[5*p +: 5] <= take_lane1[p] ? lane_count[10*p+5 +: 5] : lane_count[10*p +: 5];
      pair_ctx[4*p +: 4] <= take_lane1[p] ? first_free[2*p+1] : first_free[2*p];
    end
  end

  // Choice, step 2: the engine with the fewest busy contexts. The key appends the engine's distance from
  // the preferred one, so keys never tie.
  reg  [6:0] key [0:3];
  reg        half_valid [0:1];
  reg  [6:0] half_key [0:1];
  reg  [1:0] half_engine [0:1];
  reg        best_valid;
  reg  [1:0] best_engine;
  integer    h;

  always @* begin
    for (h = 0; h < 4; h = h + 1) begin
      key[h] = {pair_count[5*h +: 5], h[1:0] - turn[1:0]};
    end
    for (h = 0; h < 2; h = h + 1) begin
      if (pair_valid[2*h+1] && (!pair_valid[2*h] || key[2*h+1] < key[2*h])) begin
        half_valid[h] = 1'b1;
        half_key[h] = key[2*h+1];
        half_engine[h] = {h[0], 1'b1};
      end else begin
        half_valid[h] = pair_valid[2*h];
        half_key[h] = key[2*h];
        half_engine[h] = {h[0], 1'b0};
      end
    end
    if (half_valid[1] && (!half_valid[0] || half_key[1] < half_key[0])) begin
      best_valid = 1'b1;
      best_engine = half_engine[1];
    end else begin
      best_valid = half_valid[0];
      best_engine = half_engine[0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= best_valid && pair_fresh && !alloc_valid;
    end
  end

  always @(posedge clk) begin
    cand_engine <= best_engine;
    cand_lane <= pair_lane[best_engine];
    cand_ctx <= pair_ctx[4*best_engine +: 4];
  end

  // Starts waiting for the flow table. A start passes straight through when nothing waits ahead of it.
  wire        start_empty;
  wire [22:0] start_head;
  wire        start_pop = op_ready && !end_valid && !start_empty;
  wire        start_through = alloc_valid && start_empty && !end_valid && op_ready;

  rxa_queue #(
    .WIDTH      (23),
    .DEPTH_LOG2 (2)
  ) u_start_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (alloc_valid && !start_through),
    .push_data ({alloc_flow, cand_id}),
    .pop       (start_pop),
    .empty     (start_empty),
    .full      (start_full),
    .head      (start_head)
  );

  // Flow-table request, packet ends first
  assign op_valid = end_valid || !start_empty || alloc_valid;
  assign op_end = end_valid;
  assign op_flow = end_valid ? end_flow : (start_empty ? alloc_flow : start_head[22:7]);
  assign op_ctx = end_valid ? {end_engine, end_ctx} : (start_empty ? cand_id : start_head[6:0]);
  assign op_state = end_state;
  assign op_mask = end_mask;
  assign end_ready = op_ready;

  // Context starts, registered next to each engine
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_cmd
      wire        load = start_valid && start_ctx[6:5] == g;
      wire        data_clk;
      reg         valid;
      reg  [4:0]  ctx;
      reg  [15:0] flow;
      reg  [11:0] state;
      reg  [7:0]  mask;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= load;
        end
      end

      rxa_clock_gate u_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        ctx <= start_ctx[4:0];
        flow <= start_flow;
        state <= start_state;
        mask <= start_mask;
      end

      assign cmd_valid[g] = valid;
      assign cmd_ctx[5*g +: 5] = ctx;
      assign cmd_flow[16*g +: 16] = flow;
      assign cmd_state[12*g +: 12] = state;
      assign cmd_mask[8*g +: 8] = mask;
    end
  endgenerate

  // Idle
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= busy == 128'd0 && start_empty;
    end
  end

endmodule
