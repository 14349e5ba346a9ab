`timescale 1ns/1ps

// Which wake cases of the idle trunk gate a run of the release bench reaches.
// The wrapper runs the bench unchanged and watches the block's ports and the
// trunk gate's clock. A wake event counts for a case when the trunk clock had
// stopped for at least STOPPED_CYCLES clk cycles before it:
//   snapshot     snap_valid rises
//   accesses     psel rises, and a second access starts while the trunk is still open
//   core_reset   rst_n falls with no snapshot since, and an access is the next event
//   apb_reset    presetn falls while rst_n is high, and an access is the next event
//   bist         mbist_mode rises
// At the end it prints one line with the count of each case. It stops the run
// when it finds no trunk gate, or more than one.
module wake_cover_top;

  localparam int STOPPED_CYCLES = 4;

  kediri_doa_tb bench ();

  // The probe bound into the trunk gate's cell (tests/trunk_probe.sv) keeps
  // the time of its last rising edge.
  function automatic bit stopped();
    return $realtime - trunk_probe_pkg::last_ns >= STOPPED_CYCLES * bench.period_ns;
  endfunction

  int n_snapshot = 0, n_accesses = 0, n_core_reset = 0, n_apb_reset = 0, n_bist = 0;

  // A reset seen on a stopped trunk waits for the next event to learn
  // whether an access follows it without snapshot traffic in between.
  bit core_reset_pending = 1'b0;
  bit apb_reset_pending = 1'b0;
  // An access seen on a stopped trunk waits for a second one.
  bit access_pending = 1'b0;

  always @(posedge bench.snap_valid) begin
    core_reset_pending = 1'b0;
    apb_reset_pending = 1'b0;
    if (stopped()) n_snapshot++;
  end

  always @(posedge bench.psel) begin
    if (core_reset_pending) n_core_reset++;
    if (apb_reset_pending) n_apb_reset++;
    core_reset_pending = 1'b0;
    apb_reset_pending = 1'b0;
    if (access_pending && !stopped()) n_accesses++;
    access_pending = stopped();
  end

  always @(negedge bench.rst_n) begin
    core_reset_pending = stopped();
    apb_reset_pending = 1'b0;
  end

  always @(negedge bench.presetn)
    if (bench.rst_n === 1'b1 && stopped()) apb_reset_pending = 1'b1;

  always @(posedge bench.mbist_mode) begin
    core_reset_pending = 1'b0;
    apb_reset_pending = 1'b0;
    if (stopped()) n_bist++;
  end

  initial begin
    #1;
    if (trunk_probe_pkg::probes != 1) begin
      $display("wake-cover FAIL: %0d trunk gates found by their instance name, expected 1", trunk_probe_pkg::probes);
      $fatal(1);
    end
  end

  final
    $display("wake-cover: snapshot %0d, accesses %0d, core_reset %0d, apb_reset %0d, bist %0d",
             n_snapshot, n_accesses, n_core_reset, n_apb_reset, n_bist);

endmodule
