// Reset synchronizer: asserts at once, releases after two edges of clk
module rxa_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan test drives the reset straight from the pin, so every flop behind it stays controllable
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
