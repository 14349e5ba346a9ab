`timescale 1ns/1ps

// The idle trunk gate's clock, as a testbench sees it. The probe is bound into
// every gating cell of the kit, because a flattened netlist keeps no path to
// the trunk gate, only the cell's instance name; only the cell whose name
// holds u_trunk_gate counts. A testbench reads the package: how many trunk
// gates were found, how many rising edges the trunk clock has had, and when
// the last one came.
package trunk_probe_pkg;
  int      probes = 0;
  longint  edges = 0;
  realtime last_ns = 0.0;
endpackage

module trunk_probe (
  input wire gated_clk
);

  bit trunk = 1'b0;

  initial begin
    string path = $sformatf("%m");
    for (int i = 0; i + 12 <= path.len(); i++)
      if (path.substr(i, i + 11) == "u_trunk_gate") trunk = 1'b1;
    if (trunk) trunk_probe_pkg::probes++;
  end

  always @(posedge gated_clk)
    if (trunk) begin
      trunk_probe_pkg::edges++;
      trunk_probe_pkg::last_ns = $realtime;
    end

endmodule

bind sg13g2_slgcp_1 trunk_probe u_trunk_probe (.gated_clk(GCLK));
