`timescale 1ns/1ps

// One group of registers behind one clock: the edges it passes and the edges
// at which any register of the group takes a new value. The group's own
// event control, written into the including top, sets touched.
module gate_activity_group #(
  parameter string NAME = "",
  parameter int    FLOPS = 0
) (
  input wire gated_clk
);

  bit     touched = 1'b0;
  bit     counted = 1'b0;
  longint open_cycles = 0;
  longint load_cycles = 0;

  // Registers take their value in the NBA region after the edge, so the flag
  // cleared here is set again only by this edge's loads.
  always @(posedge gated_clk) begin
    counted = gate_activity_top.window.open_now();
    if (counted) open_cycles++;
    touched = 1'b0;
  end

  always @(negedge gated_clk) begin
    if (counted && touched) load_cycles++;
  end

  always @(gate_activity_top.window.closed)
    $display("GATE %s flops %0d open %0d loads %0d", NAME, FLOPS, open_cycles, load_cycles);

endmodule

// The counting window, from count_from_ns to count_to_ns, with an event at
// its end. Without a window the end never comes.
module gate_activity_window;

  real  from_ns = 0.0;
  real  to_ns = 0.0;
  event closed;

  function automatic bit open_now();
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction

  initial begin
    void'($value$plusargs("count_from_ns=%f", from_ns));
    void'($value$plusargs("count_to_ns=%f", to_ns));
    if (to_ns > from_ns) begin
      #(to_ns);
      -> closed;
    end
  end

endmodule

module gate_activity_top;

  kediri_doa_tb bench ();

  gate_activity_window window ();
  longint window_cycles = 0;

  always @(posedge bench.clk) begin
    if (window.open_now()) window_cycles++;
  end

  always @(window.closed)
    $display("GATE window %0.3f %0.3f cycles %0d", window.from_ns, window.to_ns, window_cycles);

  // GROUPS
  // Written from the routed netlist: each clock gate with the registers it
  // clocks, and each register of a free clock on its own.
  `include "gate_activity_groups.svh"

endmodule
