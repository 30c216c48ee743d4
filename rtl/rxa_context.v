// One scan context of a lane: its packet's state, a two-word payload buffer and the byte pointer.
// A start loads flow, state and mask, payload words fill the buffer at the tail, and every pick takes
// the byte under the pointer and marks the context in flight until its update comes back from S5.
// The wide registers sit behind clock gates that open only when they load, so they need no hold
// multiplexers.
module rxa_context (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        start,
  input  wire [15:0] start_flow,
  input  wire [11:0] start_state,
  input  wire [7:0]  start_mask,

  input  wire        word_write,
  input  wire [63:0] word_data,
  input  wire        word_empty,
  input  wire [2:0]  word_final,
  input  wire        word_last,

  input  wire        pick,

  input  wire        update,
  input  wire        update_hit,
  input  wire        update_byte,
  input  wire [11:0] update_state,
  input  wire [7:0]  update_mask,
  input  wire [15:0] update_offset,

  input  wire        finish,

  output wire        ready,
  output reg         busy,
  output reg         head,
  output reg  [2:0]  position,
  output wire        head_empty,
  output wire        head_done,
  output wire        head_last,
  output reg  [63:0] word0_data,
  output reg  [63:0] word1_data,
  output reg  [11:0] state,
  output reg  [7:0]  mask,
  output reg  [15:0] flow,
  output reg  [15:0] offset
);

  reg        in_flight;
  reg        tail;
  reg        word0_valid;
  reg        word1_valid;
  reg        word0_empty;
  reg        word1_empty;
  reg  [2:0] word0_final;
  reg  [2:0] word1_final;
  reg        word0_last;
  reg        word1_last;

  // head word
  wire       head_valid = head ? word1_valid : word0_valid;
  wire [2:0] head_final = head ? word1_final : word0_final;

  assign head_empty = head ? word1_empty : word0_empty;
  assign head_last = head ? word1_last : word0_last;
  assign head_done = head_empty | (position == head_final);
  assign ready = head_valid & ~in_flight;

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      in_flight <= 1'b0;
      head <= 1'b0;
      tail <= 1'b0;
      position <= 3'd0;
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;

      if (pick)
        in_flight <= 1'b1;
      else if (update)
        in_flight <= 1'b0;

      if (word_write)
        tail <= ~tail;

      if (word_write & ~tail)
        word0_valid <= 1'b1;
      else if (pick & head_done & ~head)
        word0_valid <= 1'b0;

      if (word_write & tail)
        word1_valid <= 1'b1;
      else if (pick & head_done & head)
        word1_valid <= 1'b0;

      if (pick & head_done) begin
        head <= ~head;
        position <= 3'd0;
      end else if (pick) begin
        position <= position + 3'd1;
      end
    end
  end

  // clock gates
  wire flow_clk;
  wire state_clk;
  wire offset_clk;
  wire word0_clk;
  wire word1_clk;

  rxa_clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (flow_clk)
  );

  rxa_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (start | (update & update_hit) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (state_clk)
  );

  rxa_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (start | (update & update_byte) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (offset_clk)
  );

  rxa_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      ((word_write & ~tail) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (word0_clk)
  );

  rxa_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      ((word_write & tail) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (word1_clk)
  );

  // flow, state and offset
  always @(posedge flow_clk) begin
    flow <= start_flow;
  end

  always @(posedge state_clk) begin
    state <= start ? start_state : update_state;
    mask <= start ? start_mask : update_mask;
  end

  always @(posedge offset_clk) begin
    offset <= start ? 16'd0 : update_offset;
  end

  // word buffer
  always @(posedge word0_clk) begin
    word0_data <= word_data;
    word0_empty <= word_empty;
    word0_final <= word_final;
    word0_last <= word_last;
  end

  always @(posedge word1_clk) begin
    word1_data <= word_data;
    word1_empty <= word_empty;
    word1_final <= word_final;
    word1_last <= word_last;
  end

endmodule
