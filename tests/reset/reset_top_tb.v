// Four-state reset check of rxa_top: control outputs known once the flow table is cleared
`timescale 1ns/1ps
module reset_top_tb;

  localparam CLEAR_CYCLES = 300;
  localparam CHECK_CYCLES = 100;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always #0.4715 clk = ~clk;
  always #2 pclk = ~pclk;

  wire        s_axis_tready;
  wire        rpt_valid;
  wire [15:0] rpt_flow;
  wire [15:0] rpt_offset;
  wire [9:0]  rpt_id;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [20:0] scan_out;

  // Every input idle
  rxa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tkeep  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (16'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .rpt_valid     (rpt_valid),
    .rpt_flow      (rpt_flow),
    .rpt_offset    (rpt_offset),
    .rpt_id        (rpt_id),
    .rpt_ready     (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  wire [3:0] control = {s_axis_tready, rpt_valid, apb_pready, apb_pslverr};
  reg  [8*16-1:0] names [0:3];
  integer last_unknown [0:3];
  integer cycle;
  integer i;

  initial begin
    names[3] = "s_axis_tready";
    names[2] = "rpt_valid";
    names[1] = "apb_pready";
    names[0] = "apb_pslverr";
    for (i = 0; i < 4; i = i + 1)
      last_unknown[i] = -1;

    // Both resets over ten pclk cycles, released together
    repeat (10) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // Core cycles counted from the release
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
