// Round-robin arbiter; the first request above the last grant wins
module rxa_round_robin #(
  parameter WIDTH       = 16,
  parameter INDEX_WIDTH = 4
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire [WIDTH-1:0]       request,
  input  wire                   advance,
  output wire [WIDTH-1:0]       grant,
  output reg  [INDEX_WIDTH-1:0] grant_index
);

  // The prefix OR is written as a log-depth network so that synthesis starts from a shallow
  // structure rather than a ripple chain of ORs.
  function [WIDTH-1:0] prefix_or;
    input [WIDTH-1:0] value;
    integer step;
    integer index;
    begin
      prefix_or = value;
      for (step = 1; step < WIDTH; step = step * 2)
        for (index = WIDTH - 1; index >= step; index = index - 1)
          prefix_or[index] = prefix_or[index] | prefix_or[index-step];
    end
  endfunction

  // lowest request above the pointer, else lowest request
  reg  [WIDTH-1:0] above_last;
  wire [WIDTH-1:0] request_above = request & above_last;
  wire [WIDTH-1:0] below_above = prefix_or({request_above[WIDTH-2:0], 1'b0});
  wire [WIDTH-1:0] below_any = prefix_or({request[WIDTH-2:0], 1'b0});
  wire [WIDTH-1:0] first_above = request_above & ~below_above;
  wire [WIDTH-1:0] first_any = request & ~below_any;
  wire             any_above = below_above[WIDTH-1] | request_above[WIDTH-1];

  assign grant = any_above ? first_above : first_any;

  // grant index
  integer i;

  always @* begin
    grant_index = {INDEX_WIDTH{1'b0}};
    for (i = 0; i < WIDTH; i = i + 1)
      grant_index = grant_index | ({INDEX_WIDTH{grant[i]}} & i[INDEX_WIDTH-1:0]);
  end

  // The exclusive prefix that picked the grant is set exactly above the grant's position, so it
  // serves as the new pointer without a second prefix network.
  wire [WIDTH-1:0] above_grant = any_above ? below_above : below_any;

  always @(posedge clk) begin
    if (!rst_n)
      above_last <= {WIDTH{1'b0}};
    else if (advance)
      above_last <= above_grant;
  end

endmodule
