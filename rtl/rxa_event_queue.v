// Event queue shared by both lanes, with entries reserved at the pick.
// Each lane may push one entry per cycle from its update stage, and an entry holds a report, a packet
// end or both, so a pick never needs more than one entry. A lane may pick only while an entry is free
// beyond those already reserved by bytes in flight. When a single entry is left and both lanes have a
// ready context, the lanes take turns. The oldest entry waits in a head register in front of the
// array, so the event output starts from flops.
module rxa_event_queue #(
  parameter DEPTH        = 16,
  parameter DEPTH_WIDTH  = 4,
  parameter ENTRY_WIDTH  = 34
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_mode,

  input  wire                   any_ready0,
  input  wire                   any_ready1,
  output wire                   allow0,
  output wire                   allow1,
  input  wire                   reserve0,
  input  wire                   reserve1,
  input  wire                   return0,
  input  wire                   return1,

  input  wire                   push0,
  input  wire [ENTRY_WIDTH-1:0] push0_entry,
  input  wire                   push1,
  input  wire [ENTRY_WIDTH-1:0] push1_entry,

  output reg                    head_valid,
  output reg  [ENTRY_WIDTH-1:0] head_entry,
  input  wire                   pop,

  output wire                   empty
);

  // The head register adds one place to the array, and the reservation count covers both.
  localparam [DEPTH_WIDTH:0] ALL_FREE = DEPTH + 1;

  reg [DEPTH_WIDTH:0]   free;
  reg [DEPTH_WIDTH:0]   count;
  reg [DEPTH_WIDTH-1:0] write_pointer;
  reg [DEPTH_WIDTH-1:0] read_pointer;
  reg                   turn;

  // reservations
  wire room_one = free != {(DEPTH_WIDTH+1){1'b0}};
  wire room_two = free > {{DEPTH_WIDTH{1'b0}}, 1'b1};

  assign allow0 = room_two | (room_one & (~turn | ~any_ready1));
  assign allow1 = room_two | (room_one & (turn | ~any_ready0));

  wire [DEPTH_WIDTH:0] free_taken = {{DEPTH_WIDTH{1'b0}}, reserve0} + {{DEPTH_WIDTH{1'b0}}, reserve1};
  wire [DEPTH_WIDTH:0] free_given = {{DEPTH_WIDTH{1'b0}}, return0} + {{DEPTH_WIDTH{1'b0}}, return1} + {{DEPTH_WIDTH{1'b0}}, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      free <= ALL_FREE;
      turn <= 1'b0;
    end else begin
      free <= free - free_taken + free_given;
      if (reserve0 & ~reserve1)
        turn <= 1'b1;
      else if (reserve1 & ~reserve0)
        turn <= 1'b0;
    end
  end

  // array pointers
  wire                   stored = count != {(DEPTH_WIDTH+1){1'b0}};
  wire                   advance = stored & (~head_valid | pop);
  wire [DEPTH_WIDTH-1:0] next_slot = write_pointer + {{(DEPTH_WIDTH-1){1'b0}}, 1'b1};
  wire [DEPTH_WIDTH:0]   pushed = {{DEPTH_WIDTH{1'b0}}, push0} + {{DEPTH_WIDTH{1'b0}}, push1};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= {(DEPTH_WIDTH+1){1'b0}};
      write_pointer <= {DEPTH_WIDTH{1'b0}};
      read_pointer <= {DEPTH_WIDTH{1'b0}};
    end else begin
      count <= count + pushed - {{DEPTH_WIDTH{1'b0}}, advance};
      write_pointer <= write_pointer + pushed[DEPTH_WIDTH-1:0];
      if (advance)
        read_pointer <= read_pointer + {{(DEPTH_WIDTH-1){1'b0}}, 1'b1};
    end
  end

  assign empty = ~stored & ~head_valid;

  // array entries
  // Lane 0 takes the write pointer when it pushes, else lane 1 does, and lane 1 takes the slot after
  // lane 0 when both push. The late push signal therefore only selects the data for the slot at the
  // write pointer, and every entry chooses between that and lane 1 by the pointer alone.
  wire [DEPTH*ENTRY_WIDTH-1:0] entries;
  wire [ENTRY_WIDTH-1:0]       first_entry = push0 ? push0_entry : push1_entry;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire                   at_pointer = write_pointer == e;
      wire                   write = (at_pointer & (push0 | push1)) | (push0 & push1 & (next_slot == e));
      wire                   entry_clk;
      reg  [ENTRY_WIDTH-1:0] entry;

      rxa_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= at_pointer ? first_entry : push1_entry;
      end

      assign entries[ENTRY_WIDTH*e +: ENTRY_WIDTH] = entry;
    end
  endgenerate

  // head register
  reg [ENTRY_WIDTH-1:0] oldest_entry;
  integer               i;

  always @* begin
    oldest_entry = {ENTRY_WIDTH{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1)
      oldest_entry = oldest_entry | ({ENTRY_WIDTH{read_pointer == i[DEPTH_WIDTH-1:0]}} & entries[ENTRY_WIDTH*i +: ENTRY_WIDTH]);
  end

  always @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (advance)
      head_valid <= 1'b1;
    else if (pop)
      head_valid <= 1'b0;
  end

  wire head_clk;

  rxa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_entry <= oldest_entry;
  end

endmodule
