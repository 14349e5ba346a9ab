`timescale 1ns/1ps

module wake_tb;

  // REGISTER MAP
  localparam logic [11:0] CAPABILITY     = 12'h000;
  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] LOADING        = 12'h00C;
  localparam logic [11:0] THRESHOLD      = 12'h010;
  localparam logic [11:0] TABLE_ADDR     = 12'h014;
  localparam logic [11:0] TABLE_DATA_LO  = 12'h018;
  localparam logic [11:0] TABLE_DATA_HI  = 12'h01C;
  localparam logic [11:0] MBIST_FAIL_MAP = 12'h020;

  localparam logic [31:0] STATUS_MBIST_DONE = 32'h0000_0002;
  localparam logic [31:0] STATUS_MBIST_FAIL = 32'h0000_0004;
  localparam logic [31:0] STATUS_MBIST_MODE = 32'h0000_0008;

  // LIMITS
  localparam real DRIVE_NS        = 0.5;     // inputs change this long after the clock edge
  localparam int  QUIET_CYCLES    = 300;     // idle stretch ahead of each wake event
  localparam int  STOP_CYCLES     = 24;      // start of an idle stretch to the trunk's last edge
  localparam int  BEAT_CYCLES     = 2;       // wait of the first beat after an idle gap
  localparam int  LATENCY_CYCLES  = 6500;    // last beat to first result word
  localparam int  ACCESS_PCLK     = 40;      // wait for pready, also after presetn
  localparam int  MARCH_LIMIT     = 3000;    // mbist_mode to mbist_done
  localparam int  WATCHDOG_CYCLES = 80000;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        snap_valid = 1'b0;
  wire         snap_ready;
  logic [47:0] snap_data = 48'h0;
  logic        snap_last = 1'b0;
  wire         res_valid;
  logic        res_ready = 1'b1;
  wire  [63:0] res_data;
  wire         res_last;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'h0;
  logic [31:0] pwdata = 32'h0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        mbist_mode = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  kediri_doa dut (.*);

  // CLOCKS
  // The APB clock starts at an odd offset, so its edges walk across those of clk.
  real period_ns = 7.272;
  real pclk_ns = 20.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(3.3);
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // VERDICT
  string case_name = "";
  int    errors = 0;
  string first_error = "";

  function automatic void finish_case(input string summary);
    if (errors == 0) begin
      $display("wake_tb %s PASS: %s", case_name, summary);
      $display("BENCH PASS");
    end else begin
      $display("wake_tb %s FAIL: %s", case_name, first_error);
      $display("BENCH FAIL %0d errors in %s", errors, case_name);
    end
    $finish(0);
  endfunction

  function automatic void fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    $display("wake_tb %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("wake_tb %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: case %s still running after %0d cycles", case_name, WATCHDOG_CYCLES));
      finish_case("");
    end

  // CLOCK STEPS
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // TRUNK GATE
  // The probe bound into the trunk gate's cell (tests/trunk_probe.sv) counts its rising edges.

  // An idle stretch, in which the trunk must stop within STOP_CYCLES and stay stopped to its end.
  // The term that outlives a case's last action the longest is the flush after presetn, about six
  // pclk edges through the reset and acknowledge synchronizers and five clk edges back including
  // the awake flop's extra edge, which makes 22 cycles. An SRAM read tail ends well before that.
  task automatic quiet_stretch(input string what);
    realtime start_ns = $realtime;
    longint edges;
    int last;
    wait_cycles(STOP_CYCLES);
    edges = trunk_probe_pkg::edges;
    wait_cycles(QUIET_CYCLES - STOP_CYCLES);
    last = $rtoi((trunk_probe_pkg::last_ns - start_ns) / period_ns + 0.5);
    if (trunk_probe_pkg::edges != edges)
      fail($sformatf("%s: trunk clock toggled %0d times after cycle %0d of an idle stretch, last at cycle %0d",
                     what, trunk_probe_pkg::edges - edges, STOP_CYCLES, last));
    note($sformatf("%s: last trunk edge at cycle %0d", what, last));
  endtask

  // APB MASTER
  // A transfer that is not answered within ACCESS_PCLK cycles is reported and given up.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input string what);
    bit answered = 1'b0;
    @(posedge pclk);
    #(1.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    for (int waited = 0; waited < ACCESS_PCLK && !answered; waited++) begin
      @(negedge pclk);
      answered = (pready === 1'b1);
    end
    rdata = prdata;
    error = pslverr;
    if (!answered) begin
      fail($sformatf("%s: no answer within %0d pclk cycles", what, ACCESS_PCLK));
      error = 1'b1;
    end
    @(posedge pclk);
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, address, data, ignored, error, what);
    if (error !== 1'b0) fail($sformatf("%s: write of %08h to %03h answered PSLVERR", what, data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, input string what);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error, what);
    if (error !== 1'b0) fail($sformatf("%s: read of %03h answered PSLVERR", what, address));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_reg(address, data, what);
    if (data !== want) fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, want));
  endtask

  task automatic check_capability(input string what);
    logic [31:0] data;
    read_reg(CAPABILITY, data, what);
    if (data[31:16] !== 16'hD0A0) fail($sformatf("%s: CAPABILITY reads %08h", what, data));
  endtask

  task automatic check_idle(input string what);
    logic [31:0] data;
    read_reg(STATUS, data, what);
    if (data[0] !== 1'b1) fail($sformatf("%s: STATUS reads %08h, engine not idle", what, data));
  endtask

  // RESETS
  // After a core reset the register path relinks, and an access that meets the relink ends
  // with PSLVERR.
  task automatic relink();
    logic [31:0] data;
    bit error = 1'b1;
    wait_cycles(8);
    for (int tries = 0; tries < 20 && error; tries++) apb_access(1'b0, CAPABILITY, 32'h0, data, error, "relink");
    if (error) fail("CAPABILITY still answers PSLVERR after 20 reads");
  endtask

  task automatic power_on_reset();
    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(53.7);
    presetn = 1'b1;
    #(9.1);
    rst_n = 1'b1;
    relink();
  endtask

  // VECTORS
  logic [47:0] steering [0:1023];
  logic [31:0] config_words [0:1];
  logic [47:0] beats [0:32*256-1];
  logic [63:0] expected [0:5*256-1];

  task automatic load_vectors();
    $readmemh("tests/cases/steering.hex", steering);
    $readmemh("tests/cases/config.hex", config_words);
    $readmemh("tests/cases/detections.hex", beats);
    $readmemh("tests/cases/expected.hex", expected);
  endtask

  task automatic load_table();
    write_reg(TABLE_ADDR, 32'h0, "table address");
    for (int a = 0; a < 1024; a++) begin
      write_reg(TABLE_DATA_LO, {8'h0, steering[a][23:0]}, "table load");
      write_reg(TABLE_DATA_HI, {8'h0, steering[a][47:24]}, "table load");
    end
  endtask

  // RESULT SINK
  logic [64:0] words [$];

  always @(negedge clk)
    if (rst_n && res_valid === 1'b1 && res_ready === 1'b1)
      words.push_back({res_last, res_data});

  // SNAPSHOT SENDER
  // Called just after a rising edge; returns the cycles that the first beat waited.
  task automatic send_detection(input int detection, output int first_wait, output longint last_cycle);
    int waited;
    first_wait = 0;
    for (int b = 0; b < 32; b++) begin
      snap_valid = 1'b1;
      snap_data = beats[32*detection + b];
      snap_last = (b == 31);
      waited = 0;
      forever begin
        @(negedge clk);
        if (snap_ready === 1'b1) break;
        next_cycle();
        waited++;
        if (waited > LATENCY_CYCLES) break;
      end
      next_cycle();
      if (b == 0) first_wait = waited;
      if (waited > LATENCY_CYCLES) begin
        fail($sformatf("beat %0d of detection %0d never taken", b, detection));
        break;
      end
    end
    last_cycle = cycle;
    snap_valid = 1'b0;
    snap_last = 1'b0;
  endtask

  // A beat offered for one cycle and withdrawn before it is taken, which the stream allows.
  // The intake wakes on it and must be asleep again, with snap_ready low, before the trunk
  // stops.
  task automatic withdrawn_beat(input logic [47:0] data);
    snap_valid = 1'b1;
    snap_data = data;
    snap_last = 1'b0;
    @(negedge clk);
    if (snap_ready !== 1'b0) fail("snap_ready is high at once after an idle gap");
    next_cycle();
    snap_valid = 1'b0;
  endtask

  // CASE A: A SNAPSHOT BEAT AFTER AN IDLE GAP
  // Two detections, each offered after a quiet stretch and a withdrawn beat, must be taken
  // promptly and answered as the model expects.
  task automatic case_snapshot();
    int first_wait;
    int count;
    longint last_beat;
    longint first_word;
    logic [64:0] want;
    load_vectors();
    load_table();
    write_reg(LOADING, {8'h0, config_words[0][23:0]}, "loading");
    write_reg(THRESHOLD, config_words[1], "threshold");
    write_reg(CONTROL, 32'h1, "run");
    for (int k = 0; k < 2; k++) begin
      quiet_stretch("ahead of a withdrawn beat");
      withdrawn_beat(beats[32*k]);
      quiet_stretch("after a withdrawn beat");
      @(negedge clk);
      if (snap_ready !== 1'b0) fail("snap_ready is high after a quiet stretch, with the intake's clock stopped");
      next_cycle();
      words.delete();
      send_detection(k, first_wait, last_beat);
      if (first_wait > BEAT_CYCLES)
        fail($sformatf("first beat of detection %0d after an idle gap waited %0d cycles", k, first_wait));
      while (words.size() == 0 && cycle - last_beat <= LATENCY_CYCLES) next_cycle();
      first_word = cycle;
      if (words.size() == 0) begin
        fail($sformatf("detection %0d not answered within %0d cycles", k, LATENCY_CYCLES));
        break;
      end
      count = int'(expected[5*k]);
      while (words.size() < count && cycle - first_word < 200) next_cycle();
      for (int w = 0; w < count && w < words.size(); w++) begin
        want = {w == count - 1, expected[5*k + 1 + w]};
        want[63:52] = k[11:0];
        if (words[w] !== want)
          fail($sformatf("detection %0d word %0d is %017h, expected %017h", k, w, words[w], want));
      end
      if (words.size() != count)
        fail($sformatf("detection %0d gave %0d words, expected %0d", k, words.size(), count));
      note($sformatf("detection %0d: first beat waited %0d cycles, first word %0d cycles after the last beat",
                     k, first_wait, first_word - last_beat));
    end
    quiet_stretch("after the detections");
    check_idle("after the detections");
  endtask

  // CASE B: TWO ACCESSES IN A ROW ON AN IDLE ENGINE
  task automatic case_accesses();
    quiet_stretch("ahead of the first access");
    write_reg(THRESHOLD, 32'h1234_5678, "first access after a quiet stretch");
    check_reg(THRESHOLD, 32'h1234_5678, "second access in a row");
    for (int i = 0; i < 4; i++) begin
      quiet_stretch("between accesses");
      write_reg(LOADING, 32'h0010_2030 * (i + 1), "write after a quiet stretch");
      check_reg(LOADING, (32'h0010_2030 * (i + 1)) & 32'h00FF_FFFF, "read right after the write");
      check_capability("third access in a row");
    end
  endtask

  // CASE C: A CORE RESET WITH NO TRAFFIC, THEN AN ACCESS
  task automatic case_core_reset();
    write_reg(LOADING, 32'h00AB_CDEF, "loading before the reset");
    quiet_stretch("ahead of the core reset");
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    quiet_stretch("after the core reset");
    check_capability("first access after the core reset");
    check_reg(LOADING, 32'h0, "LOADING after the core reset");
    write_reg(LOADING, 32'h0012_3456, "write after the core reset");
    check_reg(LOADING, 32'h0012_3456, "read after the core reset");
    check_idle("after the core reset");
  endtask

  // CASE D: PRESETN ALONE ON AN IDLE ENGINE, THEN AN ACCESS
  // Registers keep their values. The second reset is followed at once by an access, which
  // waits for the flush.
  task automatic pulse_presetn();
    @(posedge pclk);
    #(7.0);
    presetn = 1'b0;
    #(45.0);
    presetn = 1'b1;
  endtask

  task automatic case_apb_reset();
    write_reg(LOADING, 32'h0065_4321, "loading before presetn");
    write_reg(THRESHOLD, 32'h8765_4321, "threshold before presetn");
    quiet_stretch("ahead of presetn");
    pulse_presetn();
    quiet_stretch("after presetn");
    check_reg(LOADING, 32'h0065_4321, "first access after presetn");
    check_reg(THRESHOLD, 32'h8765_4321, "second access after presetn");
    quiet_stretch("between accesses after presetn");
    pulse_presetn();
    write_reg(THRESHOLD, 32'h0F0F_F0F0, "access at once after presetn");
    check_reg(THRESHOLD, 32'h0F0F_F0F0, "read after presetn");
    check_idle("after presetn");
  endtask

  // CASE E: MBIST_MODE RISING ON AN IDLE ENGINE
  // A first march runs with the trunk held open by snap_valid, which waits while RUN is 0.
  // After a core reset the second starts from an idle engine and must take as many cycles.
  // The table must be reachable again once the mode has fallen.
  task automatic march(output longint cycles, input string what);
    longint start;
    #(1.3);
    mbist_mode = 1'b1;
    start = cycle;
    while (mbist_done !== 1'b1 && cycle - start <= MARCH_LIMIT) next_cycle();
    cycles = cycle - start;
    if (mbist_done !== 1'b1)
      fail($sformatf("%s: mbist_done not high %0d cycles after mbist_mode rose", what, MARCH_LIMIT));
    else if (mbist_fail !== 1'b0)
      fail($sformatf("%s: mbist_fail is high after the march", what));
    note($sformatf("%s: march done %0d cycles after mbist_mode rose", what, cycles));
  endtask

  task automatic case_bist();
    logic [31:0] data;
    longint awake_cycles;
    longint idle_cycles;
    snap_valid = 1'b1;
    wait_cycles(QUIET_CYCLES);
    march(awake_cycles, "engine held awake");
    #(2.1);
    mbist_mode = 1'b0;
    wait_cycles(20);
    snap_valid = 1'b0;
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    relink();
    quiet_stretch("after the relink");
    march(idle_cycles, "idle engine");
    if (idle_cycles != awake_cycles)
      fail($sformatf("march from an idle engine took %0d cycles, %0d with the engine awake", idle_cycles, awake_cycles));
    read_reg(STATUS, data, "status in BIST");
    if ((data & (STATUS_MBIST_DONE | STATUS_MBIST_FAIL | STATUS_MBIST_MODE)) !== (STATUS_MBIST_DONE | STATUS_MBIST_MODE))
      fail($sformatf("STATUS reads %08h at the end of the march", data));
    check_reg(MBIST_FAIL_MAP, 32'h0, "fail map");
    #(2.1);
    mbist_mode = 1'b0;
    quiet_stretch("after mbist_mode fell");
    read_reg(STATUS, data, "status after BIST");
    if (data[3] !== 1'b0) fail($sformatf("STATUS reads %08h after mbist_mode fell", data));
    write_reg(TABLE_ADDR, 32'h155, "table address after BIST");
    write_reg(TABLE_DATA_LO, 32'h00A5_C3E1, "table word after BIST");
    write_reg(TABLE_DATA_HI, 32'h005A_3C1E, "table word after BIST");
    write_reg(TABLE_ADDR, 32'h155, "table address after BIST");
    check_reg(TABLE_DATA_LO, 32'h00A5_C3E1, "table read after BIST");
    check_reg(TABLE_DATA_HI, 32'h005A_3C1E, "table read after BIST");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("case=%s", case_name));
    power_on_reset();
    if (trunk_probe_pkg::probes != 1)
      fail($sformatf("%0d trunk gates found by their instance name, expected 1", trunk_probe_pkg::probes));
    case (case_name)
      "snapshot":   case_snapshot();
      "accesses":   case_accesses();
      "core_reset": case_core_reset();
      "apb_reset":  case_apb_reset();
      "bist":       case_bist();
      default:      fail($sformatf("no case '%s'; give +case=NAME", case_name));
    endcase
    finish_case($sformatf("woke and served after %0d-cycle idle stretches", QUIET_CYCLES));
  end

endmodule
