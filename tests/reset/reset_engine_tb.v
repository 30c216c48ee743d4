// Four-state reset check of rxa_engine alone: control outputs known after its reset
`timescale 1ns/1ps
module reset_engine_tb;

  localparam CLEAR_CYCLES = 300;
  localparam CHECK_CYCLES = 100;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.4715 clk = ~clk;

  wire        crd_valid;
  wire [4:0]  crd_ctx;
  wire        evt_valid;
  wire        evt_end;
  wire [4:0]  evt_ctx;
  wire [15:0] evt_flow;
  wire [15:0] evt_offset;
  wire [9:0]  evt_id;
  wire [11:0] evt_state;
  wire [7:0]  evt_mask;
  wire        rule_rvalid;
  wire [63:0] rule_rdata;
  wire        stat_idle;
  wire [3:0]  scan_out;

  // Every input idle
  rxa_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (1'b0),
    .cmd_ctx     (5'd0),
    .cmd_flow    (16'd0),
    .cmd_state   (12'd0),
    .cmd_mask    (8'd0),
    .pld_valid   (1'b0),
    .pld_ctx     (5'd0),
    .pld_data    (64'd0),
    .pld_count   (4'd0),
    .pld_last    (1'b0),
    .crd_valid   (crd_valid),
    .crd_ctx     (crd_ctx),
    .evt_valid   (evt_valid),
    .evt_end     (evt_end),
    .evt_ctx     (evt_ctx),
    .evt_flow    (evt_flow),
    .evt_offset  (evt_offset),
    .evt_id      (evt_id),
    .evt_state   (evt_state),
    .evt_mask    (evt_mask),
    .evt_credit  (1'b0),
    .rule_valid  (1'b0),
    .rule_write  (1'b0),
    .rule_lane   (1'b0),
    .rule_index  (10'd0),
    .rule_wdata  (64'd0),
    .rule_rvalid (rule_rvalid),
    .rule_rdata  (rule_rdata),
    .stat_idle   (stat_idle),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  wire [3:0] control = {crd_valid, evt_valid, rule_rvalid, stat_idle};
  reg  [8*16-1:0] names [0:3];
  integer last_unknown [0:3];
  integer cycle;
  integer i;

  initial begin
    names[3] = "crd_valid";
    names[2] = "evt_valid";
    names[1] = "rule_rvalid";
    names[0] = "stat_idle";
    for (i = 0; i < 4; i = i + 1)
      last_unknown[i] = -1;

    // The engine takes a reset that the top has already synchronized
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CLEAR_CYCLES + CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (i = 0; i < 4; i = i + 1)
        if (control[i] !== 1'b0 && control[i] !== 1'b1)
          last_unknown[i] = cycle;
    end

    for (i = 3; i >= 0; i = i - 1)
      if (last_unknown[i] >= CLEAR_CYCLES)
        $display("OUTPUT %0s unknown at cycle %0d", names[i], last_unknown[i]);
      else
        $display("OUTPUT %0s known from cycle %0d", names[i], last_unknown[i] + 1);
    $display("RESET DONE");
    $finish;
  end

endmodule
