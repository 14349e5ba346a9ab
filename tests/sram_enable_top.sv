`timescale 1ns/1ps

module sram_enable_top;

  kediri_doa_tb bench ();

  localparam int MACROS = 12;

  // MACRO ENABLES
  // Order as in the BIST fail map: intake, covariance, factor, steering, spectrum.
  wire [MACROS-1:0] enabled;

  assign enabled[0]  = bench.dut.u_intake_ram0.u_macro.A_MEN   | bench.dut.u_intake_ram0.u_macro.A_BIST_MEN;
  assign enabled[1]  = bench.dut.u_intake_ram1.u_macro.A_MEN   | bench.dut.u_intake_ram1.u_macro.A_BIST_MEN;
  assign enabled[2]  = bench.dut.u_cov_ram0.u_macro.A_MEN      | bench.dut.u_cov_ram0.u_macro.A_BIST_MEN;
  assign enabled[3]  = bench.dut.u_cov_ram1.u_macro.A_MEN      | bench.dut.u_cov_ram1.u_macro.A_BIST_MEN;
  assign enabled[4]  = bench.dut.u_factor_ram0.u_macro.A_MEN   | bench.dut.u_factor_ram0.u_macro.A_BIST_MEN;
  assign enabled[5]  = bench.dut.u_factor_ram1.u_macro.A_MEN   | bench.dut.u_factor_ram1.u_macro.A_BIST_MEN;
  assign enabled[6]  = bench.dut.u_steer_ram0.u_macro.A_MEN    | bench.dut.u_steer_ram0.u_macro.A_BIST_MEN;
  assign enabled[7]  = bench.dut.u_steer_ram1.u_macro.A_MEN    | bench.dut.u_steer_ram1.u_macro.A_BIST_MEN;
  assign enabled[8]  = bench.dut.u_steer_ram2.u_macro.A_MEN    | bench.dut.u_steer_ram2.u_macro.A_BIST_MEN;
  assign enabled[9]  = bench.dut.u_steer_ram3.u_macro.A_MEN    | bench.dut.u_steer_ram3.u_macro.A_BIST_MEN;
  assign enabled[10] = bench.dut.u_spectrum_ram0.u_macro.A_MEN | bench.dut.u_spectrum_ram0.u_macro.A_BIST_MEN;
  assign enabled[11] = bench.dut.u_spectrum_ram1.u_macro.A_MEN | bench.dut.u_spectrum_ram1.u_macro.A_BIST_MEN;

  // UNIT ACTIVITY
  // A writer works on its output bank from the cycle it leaves idle until it is idle
  // again. A reader works on its input bank from the cycle it leaves idle until its
  // done pulse, because the Cholesky and the scan sequencer release their input bank
  // before they finish. The covariance unit reads its queue slot until it pops it.
  wire cov_busy  = ~bench.dut.cov_idle;
  wire chol_busy = ~bench.dut.chol_idle;
  wire scan_busy = ~bench.dut.scan_idle;
  wire peak_busy = ~bench.dut.peak_idle;

  logic cov_popped    = 1'b0;
  logic chol_released = 1'b0;
  logic scan_released = 1'b0;
  logic peak_released = 1'b0;

  always @(posedge bench.clk) begin
    cov_popped    <= cov_busy  & (cov_popped    | bench.dut.queue_pop);
    chol_released <= chol_busy & (chol_released | bench.dut.chol_in_done);
    scan_released <= scan_busy & (scan_released | bench.dut.scan_in_done);
    peak_released <= peak_busy & (peak_released | bench.dut.peak_in_done);
  end

  wire cov_reading  = cov_busy  & ~cov_popped;
  wire chol_reading = chol_busy & ~chol_released;
  wire scan_reading = scan_busy & ~scan_released;
  wire peak_reading = peak_busy & ~peak_released;

  // The intake works on its write bank from the cycle after a frame's first beat to
  // the write request of its last beat. Beats that it discards are never written.
  wire intake_frame = (bench.dut.u_intake.beat_count != 5'd0) & ~bench.dut.u_intake.discarding;
  wire intake_write = bench.dut.u_intake.write_request;

  wire [1:0] intake_writing;

  assign intake_writing[0] = (intake_frame & ~bench.dut.u_intake.write_pointer[0]) |
                             (intake_write & ~bench.dut.u_intake.write_bank);
  assign intake_writing[1] = (intake_frame & bench.dut.u_intake.write_pointer[0]) |
                             (intake_write & bench.dut.u_intake.write_bank);

  // BUSY CYCLES
  // Steering banks are busy while the scan sequencer runs and in the cycles of a table
  // request from the register file. BIST is not part of any busy cycle.
  wire       queue_bank = bench.dut.u_intake.read_pointer[0];
  wire [MACROS-1:0] busy;

  assign busy[0]  = intake_writing[0] | (cov_reading & ~queue_bank);
  assign busy[1]  = intake_writing[1] | (cov_reading & queue_bank);
  assign busy[2]  = (cov_busy & ~bench.dut.cov_out_bank)  | (chol_reading & ~bench.dut.chol_in_bank);
  assign busy[3]  = (cov_busy & bench.dut.cov_out_bank)   | (chol_reading & bench.dut.chol_in_bank);
  assign busy[4]  = (chol_busy & ~bench.dut.chol_out_bank) | (scan_reading & ~bench.dut.scan_in_bank);
  assign busy[5]  = (chol_busy & bench.dut.chol_out_bank)  | (scan_reading & bench.dut.scan_in_bank);
  assign busy[6]  = scan_busy | bench.dut.regs_steer0_req;
  assign busy[7]  = scan_busy | bench.dut.regs_steer1_req;
  assign busy[8]  = scan_busy | bench.dut.regs_steer2_req;
  assign busy[9]  = scan_busy | bench.dut.regs_steer3_req;
  assign busy[10] = (scan_busy & ~bench.dut.scan_out_bank) | (peak_reading & ~bench.dut.peak_in_bank);
  assign busy[11] = (scan_busy & bench.dut.scan_out_bank)  | (peak_reading & bench.dut.peak_in_bank);

  // COUNTS OVER THE WINDOW
  // Sampled at the falling edge, where every enable and state flop is settled.
  // A_MEN trails the unit's state by a cycle or two, which moves no count because
  // the quarter-rate window opens and closes with the engine idle.
  real    from_ns = 0.0;
  real    to_ns = 0.0;
  longint window_cycles = 0;
  longint enabled_cycles [MACROS];
  longint busy_cycles [MACROS];

  string names [MACROS] = '{"u_intake_ram0", "u_intake_ram1", "u_cov_ram0", "u_cov_ram1",
                            "u_factor_ram0", "u_factor_ram1", "u_steer_ram0", "u_steer_ram1",
                            "u_steer_ram2", "u_steer_ram3", "u_spectrum_ram0", "u_spectrum_ram1"};

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      enabled_cycles[m] = 0;
      busy_cycles[m] = 0;
    end
  end

  always @(negedge bench.clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      window_cycles++;
      for (int m = 0; m < MACROS; m++) begin
        if (enabled[m] !== 1'b0) enabled_cycles[m]++;
        if (busy[m] === 1'b1) busy_cycles[m]++;
      end
    end
  end

  initial begin
    void'($value$plusargs("count_from_ns=%f", from_ns));
    void'($value$plusargs("count_to_ns=%f", to_ns));
    if (to_ns > from_ns) begin
      #(to_ns);
      $display("SRAM window %0.3f %0.3f cycles %0d", from_ns, to_ns, window_cycles);
      for (int m = 0; m < MACROS; m++)
        $display("SRAM %s enabled %0d busy %0d", names[m], enabled_cycles[m], busy_cycles[m]);
    end
  end

endmodule
