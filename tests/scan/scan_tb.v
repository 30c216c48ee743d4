// Scan shift through every chain of the engine or top netlist
`timescale 1ns/1ps
module scan_tb;

`ifdef TOP_LEVEL
  localparam WIDTH = 21;
`else
  localparam WIDTH = 4;
`endif
  localparam DEPTH = 16384;

  reg              clk = 1'b0;
  reg  [WIDTH-1:0] scan_in = {WIDTH{1'b0}};
  wire [WIDTH-1:0] scan_out;

  always #5 clk = ~clk;

  // Shift mode: every other input idle
`ifdef TOP_LEVEL
  rxa_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tkeep  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (16'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .rpt_valid     (),
    .rpt_flow      (),
    .rpt_offset    (),
    .rpt_id        (),
    .rpt_ready     (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  rxa_engine dut (
    .clk         (clk),
    .rst_n       (1'b1),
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
    .crd_valid   (),
    .crd_ctx     (),
    .evt_valid   (),
    .evt_end     (),
    .evt_ctx     (),
    .evt_flow    (),
    .evt_offset  (),
    .evt_id      (),
    .evt_state   (),
    .evt_mask    (),
    .evt_credit  (1'b0),
    .rule_valid  (1'b0),
    .rule_write  (1'b0),
    .rule_lane   (1'b0),
    .rule_index  (10'd0),
    .rule_wdata  (64'd0),
    .rule_rvalid (),
    .rule_rdata  (),
    .stat_idle   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  reg [WIDTH-1:0] sent    [0:DEPTH-1];
  reg [WIDTH-1:0] sampled [0:DEPTH-1];
  reg [31:0]      lfsr;
  reg [WIDTH-1:0] pattern;
  reg             parity;
  reg             expected;
  integer flush;
  integer cycles;
  integer n;
  integer b;
  integer length;
  integer mismatches;
  integer first_mismatch;

  initial begin
    // Zeros for one flush, then a walking one, an alternating field and pseudo-random bits that differ
    // between chains, then zeros again
    if (!$value$plusargs("flush=%d", flush) || 2 * flush + 200 > DEPTH) begin
      $display("SCAN ERROR bad +flush");
      $finish;
    end
    cycles = 2 * flush + 200;
    lfsr = 32'hACE1_2B3D;
    for (n = 0; n < cycles; n = n + 1) begin
      if (n == flush)
        pattern = {WIDTH{1'b1}};
      else if (n >= flush + 8 && n < flush + 40)
        for (b = 0; b < WIDTH; b = b + 1)
          pattern[b] = (n + b) % 2;
      else if (n >= flush + 40 && n < flush + 168) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern = lfsr[WIDTH-1:0];
      end else
        pattern = {WIDTH{1'b0}};
      sent[n] = pattern;
    end

    // Sample before each new bit, so a bit sent at n is seen at n + length
    for (n = 0; n < cycles; n = n + 1) begin
      @(negedge clk);
      sampled[n] = scan_out;
      scan_in = sent[n];
    end

    // The zeros fix each chain's parity, and the walking one its length
    for (b = 0; b < WIDTH; b = b + 1) begin
      parity = sampled[flush][b];
      length = 0;
      for (n = flush + 1; n < cycles && length == 0; n = n + 1)
        if (sampled[n][b] !== parity)
          length = n - flush;
      if (parity !== 1'b0 && parity !== 1'b1) begin
        $display("CHAIN %0d unknown after a flush of %0d cycles", b, flush);
      end else if (length == 0) begin
        $display("CHAIN %0d walking one not seen", b);
      end else begin
        mismatches = 0;
        first_mismatch = -1;
        for (n = length; n < cycles; n = n + 1) begin
          expected = sent[n - length][b] ^ parity;
          if (sampled[n][b] !== expected) begin
            mismatches = mismatches + 1;
            if (first_mismatch < 0)
              first_mismatch = n - length;
          end
        end
        $display("CHAIN %0d length %0d parity %0d mismatches %0d first %0d", b, length, parity, mismatches,
                 first_mismatch);
      end
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
