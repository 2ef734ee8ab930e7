`timescale 1ns/1ps

module activity_window;

  real stop_ns;

  // the simulator writes the activity from its start time up to this stop
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("activity window closed at %0.1f ns", $realtime / 1ns);
      $finish;
    end
  end

endmodule
