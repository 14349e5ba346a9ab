`timescale 1ns/1ps

module power_activity_top;

  kediri_doa_tb bench ();

  // END OF THE ACTIVITY WINDOW
  // The simulator records activity from its start option to the end of the run, so
  // the run is stopped here at the window's end.
  real to_ns = 0.0;

  initial begin
    void'($value$plusargs("activity_to_ns=%f", to_ns));
    if (to_ns > 0.0) begin
      #(to_ns);
      $display("ACTIVITY stop %0.3f ns, %0d result words checked, %0d errors",
               $realtime, bench.words_checked, bench.errors);
      $finish(0);
    end
  end

endmodule
