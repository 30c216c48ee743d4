// Flow-state table: four 256 x 32 macros interleaved by flow ID bits 1:0, and the per-context links that
// queue the packets of a busy flow. Starts and ends pass one in-order pipeline of four stages, which read
// the macro, register the data, decide and write. The decision takes the two writes it could miss from
// stage 3 and from the write before it, so it always sees the last start or end of its index.
module rxa_flow_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        op_valid,
  input  wire        op_end,
  input  wire [15:0] op_flow,
  input  wire [6:0]  op_ctx,
  input  wire [11:0] op_state,
  input  wire [7:0]  op_mask,
  output wire        op_ready,

  output reg         start_valid,
  output reg  [6:0]  start_ctx,
  output reg  [15:0] start_flow,
  output reg  [11:0] start_state,
  output reg  [7:0]  start_mask,
  output reg         free_valid,
  output reg  [6:0]  free_ctx,

  output wire        clear_done,
  output reg         idle
);

  // Entry: valid, busy, tag (flow ID bits 15:10), then state and mask while idle, or the flow's last
  // linked context while busy.
  localparam [11:0] FIRST_STATE = 12'h000;
  localparam [7:0]  FIRST_MASK = 8'hFF;

  // Clear walk after a core reset, 256 cycles
  reg       clearing;
  reg [7:0] clear_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // Stage 3 write and stage 1 valid, declared here for stage 0
  reg        write_valid;
  reg [9:0]  write_index;
  reg [31:0] write_data;
  reg        s1_valid;

  // Stage 0: read
  reg        s0_valid;
  reg        s0_end;
  reg [15:0] s0_flow;
  reg [6:0]  s0_ctx;
  reg [11:0] s0_state;
  reg [7:0]  s0_mask;

  wire s0_read = s0_valid && !s0_end;
  wire s0_blocked = s0_read && write_valid && write_index[1:0] == s0_flow[1:0];
  wire s0_go = s0_valid && !s0_blocked;

  // A packet end reads nothing, so it goes straight to stage 2 when no operation is ahead of it in the
  // read stages.
  wire skip = op_valid && op_end && !s0_valid && !s1_valid && !clearing;

  assign op_ready = !clearing && (!s0_valid || s0_go);

  always @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (op_ready) begin
      s0_valid <= op_valid && !skip;
    end
  end

  always @(posedge clk) begin
    if (op_ready && op_valid && !skip) begin
      s0_end <= op_end;
      s0_flow <= op_flow;
      s0_ctx <= op_ctx;
      s0_state <= op_state;
      s0_mask <= op_mask;
    end
  end

  // Macros. The stage-3 write has the port, and a read to the same macro waits in stage 0.
  wire [127:0] read_data;

  reg  [3:0]  way_ce;
  reg  [3:0]  way_we;
  reg  [31:0] way_addr;
  wire [31:0] way_wd = clearing ? 32'd0 : write_data;
  reg         way_write;
  integer     w;

  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      way_write = write_valid && write_index[1:0] == w[1:0];
      way_ce[w] = clearing || way_write || (s0_read && s0_go && s0_flow[1:0] == w[1:0]);
      way_we[w] = clearing || way_write;
      way_addr[8*w +: 8] = clearing ? clear_addr : (way_write ? write_index[9:2] : s0_flow[9:2]);
    end
  end

  rxa_sram_256x32 u_way0 (
    .clk     (clk),
    .ce_in   (way_ce[0]),
    .we_in   (way_we[0]),
    .addr_in (way_addr[7:0]),
    .wd_in   (way_wd),
    .rd_out  (read_data[31:0])
  );

  rxa_sram_256x32 u_way1 (
    .clk     (clk),
    .ce_in   (way_ce[1]),
    .we_in   (way_we[1]),
    .addr_in (way_addr[15:8]),
    .wd_in   (way_wd),
    .rd_out  (read_data[63:32])
  );

  rxa_sram_256x32 u_way2 (
    .clk     (clk),
    .ce_in   (way_ce[2]),
    .we_in   (way_we[2]),
    .addr_in (way_addr[23:16]),
    .wd_in   (way_wd),
    .rd_out  (read_data[95:64])
  );

  rxa_sram_256x32 u_way3 (
    .clk     (clk),
    .ce_in   (way_ce[3]),
    .we_in   (way_we[3]),
    .addr_in (way_addr[31:24]),
    .wd_in   (way_wd),
    .rd_out  (read_data[127:96])
  );

  // Stage 1: macro access
  reg        s1_end;
  reg [15:0] s1_flow;
  reg [6:0]  s1_ctx;
  reg [11:0] s1_state;
  reg [7:0]  s1_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_go;
    end
  end

  always @(posedge clk) begin
    if (s0_go) begin
      s1_end <= s0_end;
      s1_flow <= s0_flow;
      s1_ctx <= s0_ctx;
      s1_state <= s0_state;
      s1_mask <= s0_mask;
    end
  end

  // Stage 2: decision
  reg        s2_valid;
  reg        s2_end;
  reg [15:0] s2_flow;
  reg [6:0]  s2_ctx;
  reg [11:0] s2_state;
  reg [7:0]  s2_mask;
  reg [31:0] s2_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid || skip;
    end
  end

  always @(posedge clk) begin
    if (s1_valid) begin
      s2_end <= s1_end;
      s2_flow <= s1_flow;
      s2_ctx <= s1_ctx;
      s2_state <= s1_state;
      s2_mask <= s1_mask;
    end else if (skip) begin
      s2_end <= 1'b1;
      s2_flow <= op_flow;
      s2_ctx <= op_ctx;
      s2_state <= op_state;
      s2_mask <= op_mask;
    end
    if (s1_valid && !s1_end) begin
      s2_read <= read_data[32*s1_flow[1:0] +: 32];
    end
  end

  // Forwarding
  reg        last_valid;
  reg [9:0]  last_index;
  reg [31:0] last_data;

  wire [31:0] entry = (write_valid && write_index == s2_flow[9:0]) ? write_data :
                      (last_valid && last_index == s2_flow[9:0]) ? last_data : s2_read;

  wire        entry_valid = entry[31];
  wire        entry_busy = entry[30];
  wire [5:0]  entry_tag = entry[29:24];
  wire [11:0] entry_state = entry[19:8];
  wire [7:0]  entry_mask = entry[7:0];
  wire [6:0]  entry_last = entry[6:0];
  wire [5:0]  tag = s2_flow[15:10];

  // Links: the context that starts when context n ends, and its flow tag. A new link is written one
  // cycle after its decision, to keep the 128-way decode out of stage 2, and a packet end in stage 2
  // takes it from that register when it is still on its way.
  reg  [127:0] link_valid;
  wire [895:0] link_ctx;
  wire [767:0] link_tag;
  reg          link_write;
  reg  [6:0]   link_target;
  reg  [6:0]   link_new_ctx;
  reg  [5:0]   link_new_tag;

  wire       link_set = s2_valid && !s2_end && entry_valid && entry_busy;
  wire       link_pending = link_write && link_target == s2_ctx;
  wire       successor_valid = link_pending || link_valid[s2_ctx];
  wire [6:0] successor_ctx = link_pending ? link_new_ctx : link_ctx[7*s2_ctx +: 7];
  wire [5:0] successor_tag = link_pending ? link_new_tag : link_tag[6*s2_ctx +: 6];
  wire       handoff = s2_valid && s2_end && successor_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_write <= 1'b0;
    end else begin
      link_write <= link_set;
    end
  end

  always @(posedge clk) begin
    if (link_set) begin
      link_target <= entry_last;
      link_new_ctx <= s2_ctx;
      link_new_tag <= tag;
    end
  end

  wire [127:0] set_mask = link_write ? (128'd1 << link_target) : 128'd0;
  wire [127:0] clear_mask = handoff ? (128'd1 << s2_ctx) : 128'd0;

  // A link taken over by a packet end in the same cycle is cleared, not set.
  always @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 128'd0;
    end else begin
      link_valid <= (link_valid | set_mask) & ~clear_mask;
    end
  end

  genvar n;
  generate
    for (n = 0; n < 128; n = n + 1) begin : g_link
      wire       link_clk;
      reg  [6:0] ctx;
      reg  [5:0] flow_tag;

      rxa_clock_gate u_gate (
        .clk         (clk),
        .enable      (set_mask[n] || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (link_clk)
      );

      always @(posedge link_clk) begin
        ctx <= link_new_ctx;
        flow_tag <= link_new_tag;
      end

      assign link_ctx[7*n +: 7] = ctx;
      assign link_tag[6*n +: 6] = flow_tag;
    end
  endgenerate

  // Stage 3: write, context start and free
  wire keep_state = s2_end ? successor_tag == tag : entry_valid && entry_tag == tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      last_valid <= 1'b0;
      start_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      write_valid <= s2_valid && !handoff;
      last_valid <= write_valid;
      start_valid <= s2_valid && (s2_end ? successor_valid : !link_set);
      free_valid <= s2_valid && s2_end;
    end
  end

  always @(posedge clk) begin
    if (s2_valid) begin
      write_index <= s2_flow[9:0];
      if (s2_end) begin
        write_data <= {1'b1, 1'b0, tag, 4'd0, s2_state, s2_mask};
      end else begin
        write_data <= {1'b1, 1'b1, tag, 17'd0, s2_ctx};
      end
      start_ctx <= s2_end ? successor_ctx : s2_ctx;
      start_flow <= s2_end ? {successor_tag, s2_flow[9:0]} : s2_flow;
      if (!keep_state) begin
        start_state <= FIRST_STATE;
        start_mask <= FIRST_MASK;
      end else if (s2_end) begin
        start_state <= s2_state;
        start_mask <= s2_mask;
      end else begin
        start_state <= entry_state;
        start_mask <= entry_mask;
      end
      free_ctx <= s2_ctx;
    end
    if (write_valid) begin
      last_index <= write_index;
      last_data <= write_data;
    end
  end

  // Idle
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !clearing && !s0_valid && !s1_valid && !s2_valid && !write_valid && !link_write
              && !start_valid && !free_valid;
    end
  end

endmodule
