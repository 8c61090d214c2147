// Workload run cut at the end of a power window
`timescale 1ns / 1ps

module power_window_tb;

  pnc_tb bench ();

  // End the run at the window's end, so that the activity covers the window alone
  real stop_ns = 0.0;

  initial begin
    if (!$value$plusargs("stop_ns=%f", stop_ns)) begin
      $display("WINDOW ERROR no +stop_ns given");
      $finish;
    end
    #(stop_ns);
    $display("WINDOW END %.3f ns", $realtime);
    $finish;
  end

endmodule
