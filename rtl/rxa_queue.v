// First-in first-out queue with a clock gate on each entry
module rxa_queue #(
  parameter WIDTH      = 8,
  parameter DEPTH_LOG2 = 3
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_mode,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             empty,
  output wire             full,
  output wire [WIDTH-1:0] head
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  reg  [DEPTH_LOG2-1:0]  write_ptr;
  reg  [DEPTH_LOG2-1:0]  read_ptr;
  reg  [DEPTH_LOG2:0]    count;
  wire [WIDTH*DEPTH-1:0] entries;

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {DEPTH_LOG2{1'b0}};
      read_ptr <= {DEPTH_LOG2{1'b0}};
      count <= {(DEPTH_LOG2 + 1){1'b0}};
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = count == {(DEPTH_LOG2 + 1){1'b0}};
  assign full = count[DEPTH_LOG2];

  // Storage
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] data;

      rxa_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push && write_ptr == i) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entries[i*WIDTH +: WIDTH] = data;
    end
  endgenerate

  assign head = entries[read_ptr*WIDTH +: WIDTH];

endmodule
