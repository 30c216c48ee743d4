// Word credits waiting for crd_, counted per context and sent one per cycle.
// A context has at most two words outstanding, so a two-bit count per context can never overflow,
// whereas a plain FIFO would need room for every word credit of the engine at once. Each lane's
// contexts are served round robin, and the two lanes take turns when both have credits waiting.
module rxa_credit_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        retire0,
  input  wire [3:0]  retire0_ctx,
  input  wire        retire1,
  input  wire [3:0]  retire1_ctx,

  output wire        send,
  output wire [4:0]  send_ctx,
  output wire [31:0] pending,
  output wire        empty
);

  reg  [63:0] counts;
  reg         turn;
  wire [15:0] grant0;
  wire [15:0] grant1;
  wire [3:0]  index0;
  wire [3:0]  index1;
  wire        counts_clk;
  integer     c;

  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : g_pending
      assign pending[n] = |counts[2*n +: 2];
    end
  endgenerate

  // lane turns
  wire waiting0 = |pending[15:0];
  wire waiting1 = |pending[31:16];
  wire serve1 = waiting1 & (turn | ~waiting0);

  assign send = waiting0 | waiting1;
  assign empty = ~send;
  assign send_ctx = {serve1, serve1 ? index1 : index0};

  always @(posedge clk) begin
    if (!rst_n)
      turn <= 1'b0;
    else if (send)
      turn <= ~serve1;
  end

  rxa_round_robin #(
    .WIDTH       (16),
    .INDEX_WIDTH (4)
  ) u_arbiter0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (pending[15:0]),
    .advance     (send & ~serve1),
    .grant       (grant0),
    .grant_index (index0)
  );

  rxa_round_robin #(
    .WIDTH       (16),
    .INDEX_WIDTH (4)
  ) u_arbiter1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (pending[31:16]),
    .advance     (send & serve1),
    .grant       (grant1),
    .grant_index (index1)
  );

  // counts
  rxa_clock_gate u_gate (
    .clk         (clk),
    .enable      (retire0 | retire1 | send | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (counts_clk)
  );

  always @(posedge counts_clk) begin
    if (!rst_n) begin
      counts <= 64'd0;
    end else begin
      for (c = 0; c < 16; c = c + 1) begin
        counts[2*c +: 2] <= counts[2*c +: 2] + {1'b0, retire0 & (retire0_ctx == c[3:0])} - {1'b0, grant0[c] & ~serve1};
        counts[2*c+32 +: 2] <= counts[2*c+32 +: 2] + {1'b0, retire1 & (retire1_ctx == c[3:0])} - {1'b0, grant1[c] & serve1};
      end
    end
  end

endmodule
