// One scan lane: 16 contexts, their pick pipeline and the lane's own copy of the rule table.
// A byte runs through pick, fetch, hash, compare and update, and its context stays in flight until
// the update, so the same context can be picked again five cycles after it was picked.
// Every pick has an event queue entry reserved beforehand, so no stage ever stalls. Rule commands
// use the macro port in the hash stage, which is free because they arrive only while the engine is idle.
module rxa_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        start_valid,
  input  wire [3:0]  start_ctx,
  input  wire [15:0] start_flow,
  input  wire [11:0] start_state,
  input  wire [7:0]  start_mask,

  input  wire        word_valid,
  input  wire [3:0]  word_ctx,
  input  wire [63:0] word_data,
  input  wire [3:0]  word_count,
  input  wire        word_last,

  input  wire        allow,
  output wire        any_ready,
  output wire        pick,

  output wire        retire_valid,
  output wire [3:0]  retire_ctx,

  output wire        push_valid,
  output wire        push_report,
  output wire        push_end,
  output wire        push_byte,
  output wire [3:0]  push_ctx,
  output wire [15:0] push_offset,
  output wire [9:0]  push_id,
  output wire        reserve_return,

  input  wire        finish_valid,
  input  wire [3:0]  finish_ctx,

  input  wire [3:0]  read_ctx,
  output reg  [15:0] read_flow,
  output reg  [11:0] read_state,
  output reg  [7:0]  read_mask,

  output wire        busy_any,

  input  wire        rule_access,
  input  wire        rule_write,
  input  wire [9:0]  rule_index,
  input  wire [63:0] rule_wdata,
  output reg  [63:0] rule_rdata
);

  // context outputs
  wire [15:0]   ready;
  wire [15:0]   busy;
  wire [15:0]   head;
  wire [47:0]   position;
  wire [15:0]   head_empty;
  wire [15:0]   head_done;
  wire [15:0]   head_last;
  wire [1023:0] word0_all;
  wire [1023:0] word1_all;
  wire [191:0]  state_all;
  wire [127:0]  mask_all;
  wire [255:0]  flow_all;
  wire [255:0]  offset_all;

  // S1 pick
  wire [15:0] grant;
  wire [3:0]  grant_index;

  assign any_ready = |ready;
  assign pick = any_ready & allow;

  rxa_round_robin #(
    .WIDTH       (16),
    .INDEX_WIDTH (4)
  ) u_pick_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (ready),
    .advance     (pick),
    .grant       (grant),
    .grant_index (grant_index)
  );

  reg       pick_head;
  reg [2:0] pick_position;
  reg       pick_empty;
  reg       pick_done;
  reg       pick_last;

  always @* begin : pick_select
    integer c;
    pick_head = 1'b0;
    pick_position = 3'd0;
    pick_empty = 1'b0;
    pick_done = 1'b0;
    pick_last = 1'b0;
    for (c = 0; c < 16; c = c + 1) begin
      pick_head = pick_head | (grant[c] & head[c]);
      pick_position = pick_position | ({3{grant[c]}} & position[3*c +: 3]);
      pick_empty = pick_empty | (grant[c] & head_empty[c]);
      pick_done = pick_done | (grant[c] & head_done[c]);
      pick_last = pick_last | (grant[c] & head_done[c] & head_last[c]);
    end
  end

  reg       s2_valid;
  reg [3:0] s2_ctx;
  reg       s2_head;
  reg [2:0] s2_position;
  reg       s2_empty;
  reg       s2_done;
  reg       s2_last;

  always @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= pick;
  end

  always @(posedge clk) begin
    s2_ctx <= grant_index;
    s2_head <= pick_head;
    s2_position <= pick_position;
    s2_empty <= pick_empty;
    s2_done <= pick_done;
    s2_last <= pick_last;
  end

  // S2 fetch
  wire [63:0] fetch_word0 = word0_all[{s2_ctx, 6'd0} +: 64];
  wire [63:0] fetch_word1 = word1_all[{s2_ctx, 6'd0} +: 64];
  wire [63:0] fetch_word = s2_head ? fetch_word1 : fetch_word0;

  assign retire_valid = s2_valid & s2_done;
  assign retire_ctx = s2_ctx;

  reg        s3_valid;
  reg        s3_read;
  reg [3:0]  s3_ctx;
  reg        s3_last;
  reg [11:0] s3_state;
  reg [7:0]  s3_mask;
  reg [7:0]  s3_byte;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_read <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_read <= s2_valid & ~s2_empty;
    end
  end

  reg [11:0] fetch_state;
  reg [7:0]  fetch_mask;

  always @* begin : fetch_select
    integer c;
    fetch_state = 12'd0;
    fetch_mask = 8'd0;
    for (c = 0; c < 16; c = c + 1) begin
      fetch_state = fetch_state | ({12{s2_ctx == c[3:0]}} & state_all[12*c +: 12]);
      fetch_mask = fetch_mask | ({8{s2_ctx == c[3:0]}} & mask_all[8*c +: 8]);
    end
  end

  always @(posedge clk) begin
    s3_ctx <= s2_ctx;
    s3_last <= s2_last;
    s3_state <= fetch_state;
    s3_mask <= fetch_mask;
    s3_byte <= fetch_word[{s2_position, 3'd0} +: 8];
  end

  // S3 hash and rule access
  wire [7:0] bucket = s3_state[7:0] ^ {s3_state[11:8], s3_state[11:8]} ^ (s3_byte & s3_mask);
  wire [7:0] rule_address = rule_access ? rule_index[9:2] : bucket;
  wire [3:0] rule_slot;
  wire [3:0] rule_enable;
  wire [3:0] rule_write_enable;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slot_select
      assign rule_slot[k] = rule_access & (rule_index[1:0] == k);
      assign rule_enable[k] = s3_read | rule_slot[k];
      assign rule_write_enable[k] = rule_slot[k] & rule_write;
    end
  endgenerate

  wire [255:0] rule_data;

  rxa_sram_256x64 u_rule_slot0 (
    .clk     (clk),
    .ce_in   (rule_enable[0]),
    .we_in   (rule_write_enable[0]),
    .addr_in (rule_address),
    .wd_in   (rule_wdata),
    .rd_out  (rule_data[63:0])
  );

  rxa_sram_256x64 u_rule_slot1 (
    .clk     (clk),
    .ce_in   (rule_enable[1]),
    .we_in   (rule_write_enable[1]),
    .addr_in (rule_address),
    .wd_in   (rule_wdata),
    .rd_out  (rule_data[127:64])
  );

  rxa_sram_256x64 u_rule_slot2 (
    .clk     (clk),
    .ce_in   (rule_enable[2]),
    .we_in   (rule_write_enable[2]),
    .addr_in (rule_address),
    .wd_in   (rule_wdata),
    .rd_out  (rule_data[191:128])
  );

  rxa_sram_256x64 u_rule_slot3 (
    .clk     (clk),
    .ce_in   (rule_enable[3]),
    .we_in   (rule_write_enable[3]),
    .addr_in (rule_address),
    .wd_in   (rule_wdata),
    .rd_out  (rule_data[255:192])
  );

  reg        s4_valid;
  reg        s4_read;
  reg [3:0]  s4_ctx;
  reg        s4_last;
  reg [11:0] s4_state;
  reg [7:0]  s4_byte;

  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_read <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_read <= s3_read;
    end
  end

  always @(posedge clk) begin
    s4_ctx <= s3_ctx;
    s4_last <= s3_last;
    s4_state <= s3_state;
    s4_byte <= s3_byte;
  end

  // S4 compare
  wire [3:0] compare_winner;

  rxa_rule_compare u_compare (
    .enable    (s4_read),
    .state     (s4_state),
    .data_byte (s4_byte),
    .keys      ({rule_data[255:223], rule_data[191:159], rule_data[127:95], rule_data[63:31]}),
    .winner    (compare_winner)
  );

  reg       s5_valid;
  reg       s5_read;
  reg [3:0] s5_winner;
  reg [3:0] s5_ctx;
  reg       s5_last;

  // The macro outputs are unknown in simulation while the macros are idle, so the winner is qualified
  // by s4_read inside the compare.
  always @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_read <= 1'b0;
      s5_winner <= 4'd0;
    end else begin
      s5_valid <= s4_valid;
      s5_read <= s4_read;
      s5_winner <= compare_winner;
    end
  end

  always @(posedge clk) begin
    s5_ctx <= s4_ctx;
    s5_last <= s4_last;
  end

  // We register the result fields of all four slots and select the winner's in S5, which keeps the
  // winner's fan-out out of the stage that starts at the macro outputs.
  reg [123:0] s5_result;
  wire        result_clk;

  rxa_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s4_read | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    s5_result <= {rule_data[222:192], rule_data[158:128], rule_data[94:64], rule_data[30:0]};
  end

  // S5 update
  reg [11:0] next_state;
  reg [7:0]  next_mask;
  reg        next_report;
  reg [9:0]  next_id;

  always @* begin : result_select
    integer c;
    next_state = 12'd0;
    next_mask = 8'd0;
    next_report = 1'b0;
    next_id = 10'd0;
    for (c = 0; c < 4; c = c + 1) begin
      next_state = next_state | ({12{s5_winner[c]}} & s5_result[31*c+19 +: 12]);
      next_mask = next_mask | ({8{s5_winner[c]}} & s5_result[31*c+11 +: 8]);
      next_report = next_report | (s5_winner[c] & s5_result[31*c+10]);
      next_id = next_id | ({10{s5_winner[c]}} & s5_result[31*c +: 10]);
    end
  end

  wire s5_hit = |s5_winner;

  reg [15:0] current_offset;

  always @* begin : offset_select
    integer c;
    current_offset = 16'd0;
    for (c = 0; c < 16; c = c + 1)
      current_offset = current_offset | ({16{s5_ctx == c[3:0]}} & offset_all[16*c +: 16]);
  end

  wire [15:0] next_offset = current_offset + 16'd1;

  assign push_valid = s5_valid & (next_report | s5_last);
  assign push_report = next_report;
  assign push_end = s5_last;
  assign push_byte = s5_read;
  assign push_ctx = s5_ctx;
  assign push_offset = current_offset;
  assign push_id = next_id;
  assign reserve_return = s5_valid & ~next_report & ~s5_last;

  // contexts
  wire       word_empty = word_count == 4'd0;
  wire [2:0] word_final = word_count[2:0] - 3'd1;

  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : g_context
      rxa_context u_context (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .start         (start_valid & (start_ctx == n)),
        .start_flow    (start_flow),
        .start_state   (start_state),
        .start_mask    (start_mask),
        .word_write    (word_valid & (word_ctx == n)),
        .word_data     (word_data),
        .word_empty    (word_empty),
        .word_final    (word_final),
        .word_last     (word_last),
        .pick          (grant[n] & allow),
        .update        (s5_valid & (s5_ctx == n)),
        .update_hit    (s5_hit),
        .update_byte   (s5_read),
        .update_state  (next_state),
        .update_mask   (next_mask),
        .update_offset (next_offset),
        .finish        (finish_valid & (finish_ctx == n)),
        .ready         (ready[n]),
        .busy          (busy[n]),
        .head          (head[n]),
        .position      (position[3*n +: 3]),
        .head_empty    (head_empty[n]),
        .head_done     (head_done[n]),
        .head_last     (head_last[n]),
        .word0_data    (word0_all[64*n +: 64]),
        .word1_data    (word1_all[64*n +: 64]),
        .state         (state_all[12*n +: 12]),
        .mask          (mask_all[8*n +: 8]),
        .flow          (flow_all[16*n +: 16]),
        .offset        (offset_all[16*n +: 16])
      );
    end
  endgenerate

  assign busy_any = |busy;

  // context read port for the event output
  always @* begin : read_select
    integer c;
    read_flow = 16'd0;
    read_state = 12'd0;
    read_mask = 8'd0;
    for (c = 0; c < 16; c = c + 1) begin
      read_flow = read_flow | ({16{read_ctx == c[3:0]}} & flow_all[16*c +: 16]);
      read_state = read_state | ({12{read_ctx == c[3:0]}} & state_all[12*c +: 12]);
      read_mask = read_mask | ({8{read_ctx == c[3:0]}} & mask_all[8*c +: 8]);
    end
  end

  // rule read back, one cycle after the macro access
  reg [1:0] rule_read_slot;

  always @(posedge clk) begin
    rule_read_slot <= rule_index[1:0];
  end

  always @* begin
    case (rule_read_slot)
      2'd0: rule_rdata = rule_data[63:0];
      2'd1: rule_rdata = rule_data[127:64];
      2'd2: rule_rdata = rule_data[191:128];
      default: rule_rdata = rule_data[255:192];
    endcase
  end

endmodule
