// The bench's workload run, with the activity of the design recorded over one window
`timescale 1ns/1ps
module activity_tb;

  rxa_tb bench ();

  real start_ns;
  real end_ns;

  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile("activity.saif");
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("ACTIVITY WINDOW %0.1f %0.1f", start_ns, end_ns);
      $finish;
    end
  end

endmodule
