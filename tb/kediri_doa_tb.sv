`timescale 1ns/1ps

module kediri_doa_tb;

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

  localparam logic [31:0] STATUS_IDLE       = 32'h0000_0001;
  localparam logic [31:0] STATUS_MBIST_DONE = 32'h0000_0002;
  localparam logic [31:0] STATUS_MBIST_FAIL = 32'h0000_0004;
  localparam logic [31:0] STATUS_MBIST_MODE = 32'h0000_0008;
  localparam logic [31:0] STATUS_FRAMING    = 32'h0000_0100;
  localparam logic [31:0] STATUS_STICKY     = 32'h0000_0700;

  // SIZES AND TIMING
  localparam int  MAX_DETECTIONS = 256;
  localparam int  MAX_RESULTS    = 4096;
  localparam int  LANE_RATE      = 2925;    // cycles a detection at four lanes
  localparam int  QUEUE_DEPTH    = 16;
  localparam real DRIVE_NS       = 0.5;     // inputs change this long after the clock edge

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        snap_valid = 1'b0;
  wire         snap_ready;
  logic [47:0] snap_data = 48'h0;
  logic        snap_last = 1'b0;
  wire         res_valid;
  logic        res_ready = 1'b0;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;
  logic        mbist_mode = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  kediri_doa dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .snap_valid (snap_valid),
    .snap_ready (snap_ready),
    .snap_data  (snap_data),
    .snap_last  (snap_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_mode (mbist_mode),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // TEST VECTORS
  logic [47:0] steering [0:1023];
  logic [31:0] config_words [0:1];
  logic [31:0] count_words [0:0];
  logic [47:0] beats [0:MAX_DETECTIONS*32-1];
  logic [63:0] expected [0:MAX_DETECTIONS*5-1];
  int          detections;
  logic [31:0] loading_value;
  logic [31:0] threshold_value;

  // CLOCKS
  real period_ns = 7.272;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd offset so that its edges walk across the core clock.
  initial begin
    #(3.3);
    forever #(10.0) pclk = ~pclk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // FAILURES AND END OF RUN
  int    errors = 0;
  string test_name = "workload";

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish(0);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= 12)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("tb %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // Own generators keep the stimulus identical in every simulator and independent of $urandom seeding.
  int unsigned sender_random = 32'h1357_9BDF;
  int unsigned sink_random   = 32'h2468_ACE1;
  int unsigned data_random   = 32'h0F1E_2D3C;

  function automatic int unsigned step_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned sender_pick(input int unsigned range);
    return step_random(sender_random) % range;
  endfunction

  // SCOREBOARD
  typedef struct packed {
    logic        last;
    logic [63:0] word;
    logic [15:0] detection;
  } entry_t;

  entry_t  scoreboard [$];
  bit      check_results = 1'b1;
  int      ignored_words = 0;
  int      words_checked = 0;
  int      results_done = 0;          // detections whose last word has left
  bit      result_open = 1'b0;        // a detection's first word has been seen
  longint  first_valid_cycle [0:MAX_RESULTS-1];
  realtime first_valid_time [0:MAX_RESULTS-1];
  bit      hold_pending = 1'b0;
  logic [64:0] hold_word;
  bit      stray_reported = 1'b0;
  bit      extra_words = 1'b0;         // the design sends more words than expected
  bit      pivot_seen = 1'b0;         // flags of detections received since the sticky bits were cleared
  bit      saturated_seen = 1'b0;

  function automatic string word_diff(input logic [64:0] got, input logic [64:0] want);
    string text = "";
    if (got[63:52] !== want[63:52]) text = {text, $sformatf(" number %0d want %0d", got[63:52], want[63:52])};
    if (got[51:50] !== want[51:50]) text = {text, $sformatf(" reserved[51:50] %0d want %0d", got[51:50], want[51:50])};
    if (got[49] !== want[49])       text = {text, $sformatf(" d_saturated %0d want %0d", got[49], want[49])};
    if (got[48] !== want[48])       text = {text, $sformatf(" pivot %0d want %0d", got[48], want[48])};
    if (got[47:45] !== want[47:45]) text = {text, $sformatf(" count %0d want %0d", got[47:45], want[47:45])};
    if (got[44:40] !== want[44:40]) text = {text, $sformatf(" reserved[44:40] %0d want %0d", got[44:40], want[44:40])};
    if (got[39:32] !== want[39:32]) text = {text, $sformatf(" bin %0d want %0d", got[39:32], want[39:32])};
    if (got[31:0] !== want[31:0])   text = {text, $sformatf(" F %08h want %08h", got[31:0], want[31:0])};
    if (got[64] !== want[64])       text = {text, $sformatf(" res_last %0d want %0d", got[64], want[64])};
    return text;
  endfunction

  function automatic void check_word();
    entry_t want;
    logic [64:0] got;
    got = {res_last, res_data};
    if (!check_results) begin
      ignored_words++;
      return;
    end
    if (scoreboard.size() == 0) begin
      fail($sformatf("result word %016h with no detection outstanding", res_data));
      return;
    end
    if (extra_words) begin
      if (res_last === 1'b1) extra_words = 1'b0;
      return;
    end
    want = scoreboard.pop_front();
    words_checked++;
    if (got !== {want.last, want.word})
      fail($sformatf("result of detection %0d (file index) word %016h, expected %016h:%s",
                     want.detection, res_data, want.word, word_diff(got, {want.last, want.word})));
    if (want.word[48]) pivot_seen = 1'b1;
    if (want.word[49]) saturated_seen = 1'b1;

    // Realign on the detection boundary so that one short or long answer is reported once.
    if (res_last === 1'b1 && !want.last) begin
      while (scoreboard.size() > 0 && !want.last) want = scoreboard.pop_front();
    end else if (res_last !== 1'b1 && want.last) begin
      extra_words = 1'b1;
    end
  endfunction

  // CLOCK DOMAIN MONITOR
  // Outputs are sampled at the falling edge, where they are settled, and a handshake seen
  // here completes at the next rising edge.
  int     mbist_cycles = 0;
  bit     mbist_used = 1'b0;          // BIST has run since the last clk reset
  bit     bist_output_reported = 1'b0;
  int     stall_cycles = 0;           // snap_valid high and snap_ready low in a row
  int     longest_stall = 0;
  bit     reset_seen = 1'b0;

  always @(posedge clk)
    if (mbist_mode)
      mbist_cycles <= mbist_cycles + 1;
    else
      mbist_cycles <= 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      if (snap_ready !== 1'b0) fail("snap_ready is not low during the clk reset");
      if (res_valid !== 1'b0) fail("res_valid is not low during the clk reset");
      hold_pending = 1'b0;
      stall_cycles = 0;
    end else if (reset_seen) begin
      if ($isunknown(snap_ready)) fail("snap_ready is unknown");
      if ($isunknown(res_valid)) fail("res_valid is unknown");
      if (mbist_cycles >= 4 && snap_ready !== 1'b0) fail("snap_ready is high while mbist_mode is high");
      if (!mbist_used && (mbist_done !== 1'b0 || mbist_fail !== 1'b0) && !bist_output_reported) begin
        fail("mbist_done or mbist_fail is not low before any BIST");
        bist_output_reported = 1'b1;
      end

      if (hold_pending) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell while res_ready was low");
        else if ({res_last, res_data} !== hold_word)
          fail($sformatf("result word changed from %016h to %016h while res_ready was low",
                         hold_word[63:0], res_data));
      end
      hold_pending = (res_valid === 1'b1) && (res_ready !== 1'b1);
      hold_word = {res_last, res_data};

      if (res_valid === 1'b1 && check_results && scoreboard.size() == 0 && !stray_reported) begin
        fail($sformatf("res_valid high with no detection outstanding (word %016h)", res_data));
        stray_reported = 1'b1;
      end

      if (res_valid === 1'b1 && !result_open) begin
        result_open = 1'b1;
        if (results_done < MAX_RESULTS) begin
          first_valid_cycle[results_done] = cycle;
          first_valid_time[results_done] = $realtime;
        end
      end

      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        check_word();
        if (res_last === 1'b1) begin
          result_open = 1'b0;
          results_done++;
        end
      end

      if (snap_valid && snap_ready !== 1'b1) begin
        stall_cycles++;
        if (stall_cycles > longest_stall) longest_stall = stall_cycles;
      end else begin
        stall_cycles = 0;
      end
    end
  end

  // RESULT SINK
  int res_ready_percent = 100;

  always @(posedge clk) begin
    #(DRIVE_NS);
    if (res_ready_percent >= 100)
      res_ready = 1'b1;
    else if (res_ready_percent <= 0)
      res_ready = 1'b0;
    else
      res_ready = (step_random(sink_random) % 100) < res_ready_percent;
  end

  // FRAMING MODEL
  // Follows the intake rules for frames and sequence numbers on every accepted beat.
  int  frame_beats = 0;
  bit  discarding = 1'b0;
  int  next_sequence = 0;
  bit  framing_expected = 1'b0;
  int  good_frames = 0;
  int  frames_ended = 0;
  bit  expect_results = 1'b1;         // 0: a good frame is sent without a scoreboard entry
  int  reset_count = 0;

  function automatic void expect_detection(input int detection, input int number);
    int count;
    entry_t entry;
    count = int'(expected[5*detection]);
    for (int w = 0; w < count; w++) begin
      entry.word = expected[5*detection + 1 + w];
      entry.word[63:52] = number[11:0];
      entry.last = (w == count - 1);
      entry.detection = detection[15:0];
      scoreboard.push_back(entry);
    end
  endfunction

  function automatic void beat_accepted(input int detection, input bit last);
    int number;
    frame_beats++;
    if (last || frame_beats == 32) begin
      number = next_sequence;
      next_sequence = (next_sequence + 1) % 4096;
      frames_ended++;
      if (discarding) begin
        framing_expected = 1'b1;
        if (last) discarding = 1'b0;
      end else if (last && frame_beats == 32) begin
        good_frames++;
        if (expect_results) expect_detection(detection, number);
      end else begin
        framing_expected = 1'b1;
        if (!last) discarding = 1'b1;
      end
      frame_beats = 0;
    end
  endfunction

  // SNAPSHOT SENDER
  bit     sender_abort = 1'b0;
  bit     sender_busy = 1'b0;
  int     beat_gap_percent = 0;       // chance of idle cycles ahead of a beat
  int     beat_gap_max = 0;
  longint last_accept_cycle = 0;
  longint first_accept_cycle = 0;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic idle_inputs();
    logic [63:0] junk;
    junk = {step_random(data_random), step_random(data_random)};
    snap_valid = 1'b0;
    snap_data = junk[47:0];
    snap_last = junk[63];
  endtask

  // Called just after a rising edge. Holds the beat until it is taken.
  task automatic drive_beat(input logic [47:0] data, input logic last, output bit accepted);
    int resets;
    snap_valid = 1'b1;
    snap_data = data;
    snap_last = last;
    accepted = 1'b0;
    forever begin
      @(negedge clk);
      if (sender_abort) break;
      resets = reset_count;
      if (rst_n && snap_ready === 1'b1) begin
        next_cycle();
        accepted = (resets == reset_count) && !sender_abort;
        break;
      end
      next_cycle();
    end
    if (accepted) last_accept_cycle = cycle;
  endtask

  // Beats of one frame from a detection of the file; the frame ends with snap_last on
  // beat last_beat (none if negative), and a pause can be put ahead of beat pause_at.
  task automatic send_frame(input int detection, input int count, input int last_beat,
                            input int pause_at = -1, input int pause_cycles = 0);
    bit accepted;
    sender_busy = 1'b1;
    for (int b = 0; b < count && !sender_abort; b++) begin
      if (b == pause_at) begin
        idle_inputs();
        for (int i = 0; i < pause_cycles && !sender_abort; i++) next_cycle();
      end
      if (beat_gap_percent > 0 && sender_pick(100) < beat_gap_percent) begin
        idle_inputs();
        for (int i = sender_pick(beat_gap_max) + 1; i > 0 && !sender_abort; i--) next_cycle();
      end
      if (sender_abort) break;
      drive_beat(beats[32*detection + (b % 32)], b == last_beat, accepted);
      if (!accepted) break;
      if (b == 0) first_accept_cycle = cycle;
      beat_accepted(detection, b == last_beat);
    end
    idle_inputs();
    sender_abort = 1'b0;
    sender_busy = 1'b0;
  endtask

  task automatic send_detection(input int detection);
    send_frame(detection, 32, 31);
  endtask

  task automatic wait_results(input int count, input string what);
    while (results_done < count) next_cycle();
    if (scoreboard.size() != 0 && check_results)
      fail($sformatf("%s: %0d expected words still outstanding", what, scoreboard.size()));
  endtask

  // CLK RESET
  task automatic clk_reset_assert();
    rst_n = 1'b0;
    reset_count++;
    mbist_used = 1'b0;
    if (sender_busy) sender_abort = 1'b1;
    scoreboard.delete();
    result_open = 1'b0;
    hold_pending = 1'b0;
    stray_reported = 1'b0;
    extra_words = 1'b0;
    frame_beats = 0;
    discarding = 1'b0;
    next_sequence = 0;
    framing_expected = 1'b0;
    pivot_seen = 1'b0;
    saturated_seen = 1'b0;
    #(0.2);
    if (snap_ready !== 1'b0) fail("snap_ready did not fall at once when rst_n was asserted");
    if (res_valid !== 1'b0) fail("res_valid did not fall at once when rst_n was asserted");
  endtask

  // WATCHDOG
  longint watchdog_cycles = 200000;

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles (%0d detections taken, %0d answered, beat %0d of a frame, %0d words outstanding, snap_ready %b)",
                     test_name, watchdog_cycles, good_frames, results_done, frame_beats, scoreboard.size(), snap_ready));
      finish_run();
    end

  // APB MASTER
  realtime apb_free_at = -1.0;
  bit      preset_event = 1'b0;
  int      apb_accesses = 0;
  int      apb_setups = 0;             // counts setup phases, for events timed from one

  // The master is reset with its domain and abandons its access.
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
    preset_event = 1'b1;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    if ($realtime != apb_free_at) begin
      @(posedge pclk);
      #(1.0);
    end
    preset_event = 1'b0;
    aborted = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : step_random(data_random);
    apb_setups++;
    @(posedge pclk);
    #(1.0);
    if (preset_event) begin
      aborted = 1'b1;
    end else begin
      penable = 1'b1;
      forever begin
        @(negedge pclk);
        if (preset_event) begin
          aborted = 1'b1;
          break;
        end
        if (pready === 1'b1) break;
        if ($isunknown(pready) && presetn) fail("pready is unknown during an access");
      end
    end
    rdata = prdata;
    error = pslverr;
    if (!aborted && $isunknown(pslverr)) fail($sformatf("pslverr is unknown at address %03h", address));
    @(posedge pclk);
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    apb_free_at = $realtime;
    apb_accesses++;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit aborted;
    apb_access(1'b1, address, data, ignored, error, aborted);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(1'b0, address, 32'h0, data, error, aborted);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to %03h answered PSLVERR", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error !== 1'b0) fail($sformatf("read of %03h answered PSLVERR", address));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] want, input string name);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== want) fail($sformatf("%s reads %08h, expected %08h", name, data, want));
  endtask

  task automatic expect_error_write(input logic [11:0] address, input logic [31:0] data, input string why);
    bit error;
    apb_write(address, data, error);
    if (error !== 1'b1) fail($sformatf("write of %08h to %03h (%s) did not answer PSLVERR", data, address, why));
  endtask

  task automatic expect_error_read(input logic [11:0] address, input string why);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error !== 1'b1) fail($sformatf("read of %03h (%s) did not answer PSLVERR", address, why));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
    #(1.0);
  endtask

  // ENGINE SET-UP
  int lanes = 0;

  task automatic load_table();
    write_reg(TABLE_ADDR, 32'h0);
    for (int a = 0; a < 1024; a++) begin
      write_reg(TABLE_DATA_LO, {8'h0, steering[a][23:0]});
      write_reg(TABLE_DATA_HI, {8'h0, steering[a][47:24]});
    end
  endtask

  task automatic write_config();
    write_reg(LOADING, loading_value);
    write_reg(THRESHOLD, threshold_value);
    check_reg(LOADING, loading_value, "LOADING");
    check_reg(THRESHOLD, threshold_value, "THRESHOLD");
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    read_reg(CAPABILITY, data);
    lanes = data[3:0];
    if (lanes < 2 || lanes > 5) fail($sformatf("CAPABILITY gives %0d lanes", lanes));
  endtask

  task automatic setup_engine(input bit start);
    load_table();
    write_config();
    if (start) write_reg(CONTROL, 32'h1);
  endtask

  task automatic power_on_reset();
    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(53.7);
    presetn = 1'b1;
    #(9.1);
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic wait_idle(input int limit, input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      read_reg(STATUS, data);
      if (data[0] === 1'b1) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS.IDLE still 0 after %0d cycles", what, limit));
        break;
      end
      wait_cycles(20);
    end
  endtask

  // Sticky bits against what the bench sent since they were last cleared.
  task automatic check_sticky(input string what);
    logic [31:0] data;
    read_reg(STATUS, data);
    if (data[8] !== framing_expected)
      fail($sformatf("%s: STATUS.FRAMING_ERROR is %0d, expected %0d", what, data[8], framing_expected));
    if (data[9] !== pivot_seen)
      fail($sformatf("%s: STATUS.PIVOT_CLAMPED is %0d, expected %0d", what, data[9], pivot_seen));
    if (data[10] !== saturated_seen)
      fail($sformatf("%s: STATUS.D_SATURATED is %0d, expected %0d", what, data[10], saturated_seen));
  endtask

  task automatic clear_sticky();
    write_reg(STATUS, STATUS_STICKY);
    framing_expected = 1'b0;
    pivot_seen = 1'b0;
    saturated_seen = 1'b0;
  endtask

  task automatic final_checks();
    if (scoreboard.size() != 0 && check_results)
      fail($sformatf("%0d expected words never came", scoreboard.size()));
    wait_idle(2000, "end of run");
    check_sticky("end of run");
    note($sformatf("%0d detections sent, %0d frames ended, %0d result words checked, %0d APB accesses",
                   good_frames, frames_ended, words_checked, apb_accesses));
  endtask

  // DETECTION CHOICE
  function automatic logic [1:0] detection_flags(input int detection);
    logic [1:0] flags = 2'b00;
    for (int w = 0; w < int'(expected[5*detection]); w++)
      flags = flags | expected[5*detection + 1 + w][49:48];
    return flags;
  endfunction

  // The n-th detection of the file without pivot or saturation flags.
  function automatic int plain_detection(input int n);
    int found = 0;
    for (int d = 0; d < detections; d++)
      if (detection_flags(d) == 2'b00) begin
        if (found == n) return d;
        found++;
      end
    return n % detections;
  endfunction

  // The scene sent at two levels is the first pair of neighbours with the same peak bins.
  function automatic int level_pair();
    int count;
    bit same;
    for (int d = 0; d + 1 < detections; d++) begin
      count = int'(expected[5*d]);
      same = (count == int'(expected[5*d + 5])) && (expected[5*d + 1][47:45] != 3'd0);
      for (int w = 0; w < count; w++)
        if (expected[5*d + 1 + w][39:32] != expected[5*d + 6 + w][39:32]) same = 1'b0;
      if (same) return d;
    end
    return detections - 2;
  endfunction

  // VECTORS
  task automatic load_vectors();
    int count;
    $readmemh("tests/cases/steering.hex", steering);
    $readmemh("tests/cases/config.hex", config_words);
    $readmemh("tests/cases/count.hex", count_words);
    $readmemh("tests/cases/detections.hex", beats);
    $readmemh("tests/cases/expected.hex", expected);
    detections = int'(count_words[0]);
    if (detections < 1 || detections > MAX_DETECTIONS) begin
      fail($sformatf("count.hex gives %0d detections", detections));
      finish_run();
    end
    for (int d = 0; d < detections; d++) begin
      count = int'(expected[5*d]);
      if (count < 1 || count > 4) begin
        fail($sformatf("expected.hex gives %0d words for detection %0d", count, d));
        finish_run();
      end
    end
    loading_value = {8'h0, config_words[0][23:0]};
    threshold_value = config_words[1];
  endtask

  // RUN: WORKLOAD
  // Back-to-back detections for throughput and full-load power.
  task automatic run_workload();
    int total;
    longint span;
    int rate;
    total = (detections < 10) ? 10 : detections;
    watchdog_cycles = 70000 + total * 4 * LANE_RATE;
    setup_engine(1'b1);
    read_lanes();
    $display("FIGURE lanes %0d", lanes);
    for (int k = 0; k < total; k++) send_detection(k % detections);
    wait_results(total, "workload");

    span = first_valid_cycle[total-1] - first_valid_cycle[1];
    rate = int'((span + total - 3) / (total - 2));
    for (int k = 1; k < total; k++)
      note($sformatf("detection %0d first word after %0d cycles", k,
                     first_valid_cycle[k] - first_valid_cycle[k-1]));
    $display("FIGURE detection_cycles %0d", rate);
    $display("FIGURE full_load_start_ns %0.3f", first_valid_time[0]);
    $display("FIGURE full_load_end_ns %0.3f", first_valid_time[total-1]);
    final_checks();
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int detection;
    watchdog_cycles = 70000 + 3 * LANE_RATE * 4;
    setup_engine(1'b1);
    wait_cycles(200);
    detection = plain_detection(0);
    send_detection(detection);
    wait_results(1, "latency");
    $display("FIGURE latency_cycles %0d", first_valid_cycle[0] - last_accept_cycle);
    final_checks();
  endtask

  // RUN: QUARTER RATE
  // A short back-to-back burst measures the design's own detection period, and the
  // spaced detections then arrive at a quarter of that rate.
  task automatic run_quarter();
    int      burst = 3;
    int      total = 4;
    longint  period;
    longint  spacing;
    longint  start;
    realtime start_time;
    watchdog_cycles = 70000 + burst * 4 * LANE_RATE;
    setup_engine(1'b1);
    wait_cycles(100);

    // full-rate burst
    for (int k = 0; k < burst; k++) send_detection(k % detections);
    wait_results(burst, "quarter rate burst");
    period = first_valid_cycle[burst-1] - first_valid_cycle[burst-2];
    spacing = 4 * period;
    note($sformatf("detection period %0d cycles, quarter-rate spacing %0d cycles", period, spacing));
    if (period < 1000 || period > 4 * LANE_RATE) fail($sformatf("burst gives a detection period of %0d cycles", period));
    watchdog_cycles = cycle + 20000 + (total + 1) * spacing;

    // spaced detections
    wait_cycles(100);
    start = cycle;
    start_time = $realtime;
    for (int k = 0; k < total; k++) begin
      while (cycle < start + k * spacing) next_cycle();
      send_detection((burst + k) % detections);
    end
    while (cycle < start + total * spacing) next_cycle();
    if (results_done != burst + total)
      fail($sformatf("quarter rate: %0d of %0d detections answered within the period", results_done - burst, total));
    $display("FIGURE quarter_start_ns %0.3f", start_time);
    $display("FIGURE quarter_end_ns %0.3f", $realtime);
    final_checks();
  endtask

  // RUN: IDLE
  task automatic run_idle();
    realtime start_time;
    logic [31:0] data;
    watchdog_cycles = 130000;
    setup_engine(1'b1);
    wait_cycles(50);
    read_reg(STATUS, data);
    if (data !== STATUS_IDLE) fail($sformatf("STATUS reads %08h at the start of the idle stretch", data));
    start_time = $realtime;
    wait_cycles(20000);
    $display("FIGURE idle_start_ns %0.3f", start_time);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    read_reg(STATUS, data);
    if (data !== STATUS_IDLE) fail($sformatf("STATUS reads %08h at the end of the idle stretch", data));
    if (results_done != 0 || ignored_words != 0) fail("result words left while idle");
    final_checks();
  endtask

  // RUN: BACKPRESSURE
  // Random gaps on both streams; a long stop on res_ready fills the queue.
  task automatic run_backpressure(input int seed);
    int total = 20;
    int stalled_at;
    bit done = 1'b0;
    sender_random = 32'h9E37_79B9 ^ seed;
    sink_random = 32'h7F4A_7C15 ^ (seed * 31);
    if (sender_random == 0) sender_random = 1;
    if (sink_random == 0) sink_random = 1;
    watchdog_cycles = 70000 + 20000 + total * 2 * LANE_RATE;
    setup_engine(1'b1);

    // Dropped one-beat frames move the sequence number to 4080 first, so that every queue
    // slot holds a number with bits 11:4 set and the last four detections wrap to 0.
    for (int i = 0; i < 4096 - QUEUE_DEPTH; i++) send_frame(0, 1, 0);
    wait_cycles(10);
    check_sticky("dropped frames");
    clear_sticky();

    res_ready_percent = 0;
    beat_gap_percent = 30;
    beat_gap_max = 3;
    fork
      begin
        for (int k = 0; k < total; k++) begin
          if (sender_pick(4) == 0) wait_cycles(sender_pick(40));
          send_detection(k % detections);
        end
        done = 1'b1;
      end
      begin
        while (stall_cycles < 300 && !done) next_cycle();
        stalled_at = good_frames;
        if (done)
          fail("snap_ready never fell while res_ready was held low");
        else begin
          note($sformatf("snap_ready fell after %0d detections with res_ready low", stalled_at));
          if (stalled_at < QUEUE_DEPTH || stalled_at > QUEUE_DEPTH + 8)
            fail($sformatf("snap_ready fell after %0d detections, the queue holds %0d", stalled_at, QUEUE_DEPTH));
        end
        wait_cycles(10000);
        if (results_done != 0) fail("results left while res_ready was low");
        note($sformatf("%0d detections taken with res_ready low for 10000 more cycles", good_frames));
        while (!done || results_done < total) begin
          case (sender_pick(4))
            0: res_ready_percent = 0;
            1: res_ready_percent = 30;
            2: res_ready_percent = 80;
            default: res_ready_percent = 100;
          endcase
          wait_cycles(64 + sender_pick(256));
        end
        res_ready_percent = 100;
      end
    join
    beat_gap_percent = 0;
    wait_results(total, "backpressure");
    note($sformatf("longest stall of snap_ready %0d cycles", longest_stall));
    final_checks();
  endtask

  // RUN: CLK RESET
  task automatic run_reset_clk();
    logic [31:0] data;
    bit error;
    bit aborted;
    int setups;
    string outcome;
    logic [31:0] first_loading = 32'h0013_5790;
    watchdog_cycles = 70000 + 60000;
    setup_engine(1'b1);

    // mid-traffic, with a result waiting and a frame half sent
    send_detection(plain_detection(0));
    send_detection(plain_detection(1));
    res_ready_percent = 0;
    while (res_valid !== 1'b1) next_cycle();
    fork
      begin
        beat_gap_percent = 100;
        beat_gap_max = 40;
        send_detection(plain_detection(2));
      end
      begin
        while (frame_beats < 6) next_cycle();
        setups = apb_setups;
        fork
          apb_access(1'b1, THRESHOLD, 32'h5A5A_0F0F, data, error, aborted);
          begin
            wait (apb_setups > setups);
            #(3.0);
            clk_reset_assert();
          end
        join
        if (error !== 1'b1) fail("a THRESHOLD write met by the start of a clk reset answered OKAY");
        #(150.0);
        @(posedge pclk);
        #(5.0);
        rst_n = 1'b1;
      end
    join
    beat_gap_percent = 0;
    res_ready_percent = 100;

    // first cycle after the reset: a beat and an APB write
    fork
      begin
        next_cycle();
        send_detection(plain_detection(3));
      end
    join_none
    apb_write(LOADING, first_loading, error);
    outcome = error ? "PSLVERR" : "OKAY";
    note({"APB write in the first cycle after the clk reset answered ", outcome});
    wait_pclk(4);
    read_reg(LOADING, data);
    if (error === 1'b1 && data !== 32'h0)
      fail($sformatf("LOADING write in the first cycle after reset answered PSLVERR but LOADING reads %08h", data));
    if (error === 1'b0 && data !== first_loading)
      fail($sformatf("LOADING write in the first cycle after reset answered OKAY but LOADING reads %08h", data));
    check_reg(CONTROL, 32'h0, "CONTROL after clk reset");
    check_reg(THRESHOLD, 32'h0, "THRESHOLD after a write that met the clk reset");
    check_reg(TABLE_ADDR, 32'h0, "TABLE_ADDR after clk reset");
    check_reg(STATUS, STATUS_IDLE, "STATUS after clk reset");

    // RUN is 0, so the offered beat waits and nothing from ahead of the reset comes out
    wait_cycles(6500);
    if (frame_beats != 0 || good_frames != 2) fail("a beat was taken after the clk reset while RUN was 0");
    write_config();
    write_reg(CONTROL, 32'h1);
    while (sender_busy) next_cycle();
    send_detection(plain_detection(4));
    wait_results(results_done + 2, "after clk reset");

    // end of a reset met by an access
    wait_cycles(300);
    clk_reset_assert();
    #(120.0);
    setups = apb_setups;
    fork
      apb_access(1'b1, LOADING, 32'h00AB_CDEF, data, error, aborted);
      begin
        wait (apb_setups > setups);
        #(5.0);
        rst_n = 1'b1;
      end
    join
    if (error !== 1'b1) fail("a LOADING write begun during a clk reset answered OKAY");
    wait_pclk(6);
    check_reg(LOADING, 32'h0, "LOADING after a write begun during a clk reset");

    // short reset inside an access
    setups = apb_setups;
    fork
      apb_access(1'b1, THRESHOLD, 32'h0F0F_5A5A, data, error, aborted);
      begin
        wait (apb_setups > setups);
        #(4.0);
        clk_reset_assert();
        #(10.0);
        rst_n = 1'b1;
      end
    join
    if (error !== 1'b1) fail("a THRESHOLD write around a 10 ns clk reset answered OKAY");
    wait_pclk(6);
    check_reg(THRESHOLD, 32'h0, "THRESHOLD after a write around a 10 ns clk reset");
    check_reg(CONTROL, 32'h0, "CONTROL after a 10 ns clk reset");

    // An access refused during a long reset leaves the bus idle while the reset holds,
    // and the first access after the bridge has seen the end must be served.
    clk_reset_assert();
    wait_pclk(4);
    expect_error_read(CONTROL, "read during a clk reset");
    wait_pclk(6);
    rst_n = 1'b1;
    wait_pclk(20);
    check_reg(CONTROL, 32'h0, "CONTROL, the first access after a clk reset with a refused read");
    check_reg(STATUS, STATUS_IDLE, "STATUS after a clk reset with a refused read");

    // traffic again from sequence number 0
    write_config();
    write_reg(CONTROL, 32'h1);
    send_detection(plain_detection(5));
    wait_results(results_done + 1, "after the last clk reset");
    final_checks();
  endtask

  // RUN: PCLK RESET
  task automatic preset_during_write(input logic [11:0] address, input logic [31:0] value,
                                     input logic [31:0] field, input real offset, input string name);
    logic [31:0] previous;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit first_error;
    int setups;
    string outcome;
    read_reg(address, previous);
    setups = apb_setups;
    fork
      apb_access(1'b1, address, value, data, error, aborted);
      begin
        wait (apb_setups > setups);
        #(offset);
        presetn = 1'b0;
        #(27.0);
        presetn = 1'b1;
      end
    join

    // first cycle after the reset
    apb_read(address, first, first_error);
    if (first_error) note($sformatf("%s read in the first cycle after presetn answered PSLVERR", name));
    wait_pclk(8);
    read_reg(address, second);
    if (second !== previous && second !== (value & field))
      fail($sformatf("%s reads %08h after presetn at %0.1f ns into a write of %08h (was %08h)",
                     name, second, offset, value & field, previous));
    if (!aborted && !error && second !== (value & field))
      fail($sformatf("%s write of %08h answered OKAY ahead of presetn but reads %08h", name, value & field, second));
    if (!aborted && error && second !== previous)
      fail($sformatf("%s write of %08h answered PSLVERR but reads %08h", name, value & field, second));
    if (!first_error && first !== second)
      fail($sformatf("%s read %08h in the first cycle after presetn and %08h later", name, first, second));
    if (aborted)
      outcome = (second === previous) ? "abandoned and dropped" : "abandoned and completed";
    else
      outcome = error ? "answered PSLVERR" : "answered OKAY";
    note($sformatf("presetn %0.1f ns into a write of %s: %s", offset, name, outcome));
  endtask

  task automatic run_reset_pclk();
    real offsets [8] = '{1.0, 12.0, 21.0, 33.0, 47.0, 58.0, 75.0, 96.0};
    watchdog_cycles = 70000 + 30000;
    setup_engine(1'b0);

    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0)
        preset_during_write(THRESHOLD, 32'hC3A5_0000 + i, 32'hFFFF_FFFF, offsets[i], "THRESHOLD");
      else
        preset_during_write(LOADING, 32'h0086_4200 + i, 32'h00FF_FFFF, offsets[i], "LOADING");
    end
    write_config();
    write_reg(CONTROL, 32'h1);

    // traffic runs on while the APB domain is reset
    fork
      for (int k = 0; k < 3; k++) send_detection(plain_detection(k));
      begin
        for (int i = 0; i < 8; i++)
          preset_during_write(TABLE_ADDR, (i % 2) ? 32'h0000_02A5 - i : 32'h0000_015A + i, 32'h0000_03FF, offsets[i], "TABLE_ADDR");
        preset_during_write(CONTROL, 32'h1, 32'h1, 40.0, "CONTROL");
        check_reg(CONTROL, 32'h1, "CONTROL after a presetn during its write");
        preset_during_write(THRESHOLD, threshold_value, 32'hFFFF_FFFF, 25.0, "THRESHOLD");
        check_reg(THRESHOLD, threshold_value, "THRESHOLD after a presetn during its write");
      end
    join
    wait_results(3, "traffic during presetn");
    final_checks();
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped [7] = '{12'h024, 12'h028, 12'h03C, 12'h044, 12'h104, 12'h80C, 12'hFFC};
    int first;
    int second;
    watchdog_cycles = 70000 + 40000;

    // reset values
    read_reg(CAPABILITY, data);
    if (data[31:16] !== 16'hD0A0) fail($sformatf("CAPABILITY[31:16] reads %04h", data[31:16]));
    if (data[15:8] !== 8'd16) fail($sformatf("CAPABILITY queue depth reads %0d", data[15:8]));
    if (data[7:4] !== 4'h0) fail($sformatf("CAPABILITY reserved bits read %01h", data[7:4]));
    lanes = data[3:0];
    if (lanes < 2 || lanes > 5) fail($sformatf("CAPABILITY gives %0d lanes", lanes));
    check_reg(CAPABILITY | 12'h003, data, "CAPABILITY with paddr[1:0] = 3");
    check_reg(CONTROL, 32'h0, "CONTROL after reset");
    check_reg(STATUS, STATUS_IDLE, "STATUS after reset");
    check_reg(LOADING, 32'h0, "LOADING after reset");
    check_reg(THRESHOLD, 32'h0, "THRESHOLD after reset");
    check_reg(TABLE_ADDR, 32'h0, "TABLE_ADDR after reset");
    check_reg(MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP after reset");

    // read and write, reserved bits
    write_reg(CONTROL, 32'hFFFF_FFFE);
    check_reg(CONTROL, 32'h0, "CONTROL after writing 0xFFFFFFFE");
    write_reg(CONTROL, 32'hFFFF_FFFF);
    check_reg(CONTROL, 32'h1, "CONTROL after writing 0xFFFFFFFF");
    write_reg(CONTROL, 32'h0);
    check_reg(CONTROL, 32'h0, "CONTROL after writing 0");
    write_reg(LOADING, 32'hFFFF_FFFF);
    check_reg(LOADING, 32'h00FF_FFFF, "LOADING after writing 0xFFFFFFFF");
    write_reg(LOADING | 12'h002, 32'h5AA5_C33C);
    check_reg(LOADING, 32'h00A5_C33C, "LOADING written with paddr[1:0] = 2");
    write_reg(THRESHOLD, 32'hFFFF_FFFF);
    check_reg(THRESHOLD, 32'hFFFF_FFFF, "THRESHOLD after writing 0xFFFFFFFF");
    write_reg(THRESHOLD, 32'h8421_1248);
    check_reg(THRESHOLD, 32'h8421_1248, "THRESHOLD after writing 0x84211248");
    write_reg(TABLE_ADDR, 32'hFFFF_FFFF);
    check_reg(TABLE_ADDR, 32'h0000_03FF, "TABLE_ADDR after writing 0xFFFFFFFF");
    write_reg(TABLE_ADDR, 32'h0000_0155);
    check_reg(TABLE_ADDR, 32'h0000_0155, "TABLE_ADDR after writing 0x155");

    // unmapped addresses and read-only registers
    for (int i = 0; i < 7; i++) begin
      expect_error_write(unmapped[i], 32'hFFFF_FFFF, "unmapped");
      expect_error_read(unmapped[i], "unmapped");
    end
    expect_error_write(CAPABILITY, 32'h0, "read-only CAPABILITY");
    expect_error_write(MBIST_FAIL_MAP, 32'hFFF, "read-only MBIST_FAIL_MAP");
    check_reg(CONTROL, 32'h0, "CONTROL after writes to unmapped addresses");
    check_reg(LOADING, 32'h00A5_C33C, "LOADING after writes to unmapped addresses");
    check_reg(THRESHOLD, 32'h8421_1248, "THRESHOLD after writes to unmapped addresses");
    check_reg(TABLE_ADDR, 32'h0000_0155, "TABLE_ADDR after writes to unmapped addresses");
    check_reg(MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP after a refused write");
    read_reg(CAPABILITY, data);
    if (data[31:8] !== 24'hD0A0_10) fail($sformatf("CAPABILITY reads %08h after a refused write", data));
    write_reg(STATUS, 32'hFFFF_FFFF);
    check_reg(STATUS, STATUS_IDLE, "STATUS after writing 0xFFFFFFFF");

    // steering table, with the address running over its end
    load_table();
    check_reg(TABLE_ADDR, 32'h0, "TABLE_ADDR after 1024 table writes");
    write_reg(TABLE_ADDR, 32'd1022);
    for (int a = 1022; a < 1026; a++) begin
      check_reg(TABLE_DATA_LO, {8'h0, steering[a % 1024][23:0]}, $sformatf("TABLE_DATA_LO of word %0d", a % 1024));
      check_reg(TABLE_ADDR, (a % 1024), "TABLE_ADDR after a TABLE_DATA_LO read");
      check_reg(TABLE_DATA_HI, {8'h0, steering[a % 1024][47:24]}, $sformatf("TABLE_DATA_HI of word %0d", a % 1024));
    end
    check_reg(TABLE_ADDR, 32'd2, "TABLE_ADDR after reading words 1022 to 1");

    // held low half: one LO write serves two HI writes
    write_reg(TABLE_ADDR, 32'd7);
    write_reg(TABLE_DATA_LO, 32'hFF12_3456);
    write_reg(TABLE_DATA_HI, 32'hFF65_4321);
    write_reg(TABLE_DATA_HI, 32'h00AB_CDEF);
    check_reg(TABLE_ADDR, 32'd9, "TABLE_ADDR after two TABLE_DATA_HI writes");
    write_reg(TABLE_ADDR, 32'd7);
    check_reg(TABLE_DATA_LO, 32'h0012_3456, "TABLE_DATA_LO of word 7 after a write");
    check_reg(TABLE_DATA_HI, 32'h0065_4321, "TABLE_DATA_HI of word 7 after a write");
    check_reg(TABLE_DATA_LO, 32'h0012_3456, "TABLE_DATA_LO of word 8, written with the held half");
    check_reg(TABLE_DATA_HI, 32'h00AB_CDEF, "TABLE_DATA_HI of word 8 after a write");
    write_reg(TABLE_ADDR, 32'd7);
    for (int a = 7; a < 9; a++) begin
      write_reg(TABLE_DATA_LO, {8'h0, steering[a][23:0]});
      write_reg(TABLE_DATA_HI, {8'h0, steering[a][47:24]});
    end

    // table refused while RUN is 1
    write_config();
    write_reg(CONTROL, 32'h1);
    write_reg(TABLE_ADDR, 32'd7);
    expect_error_write(TABLE_DATA_LO, 32'h0000_0BAD, "table with RUN set");
    expect_error_write(TABLE_DATA_HI, 32'h0000_0BAD, "table with RUN set");
    expect_error_read(TABLE_DATA_LO, "table with RUN set");
    expect_error_read(TABLE_DATA_HI, "table with RUN set");
    check_reg(TABLE_ADDR, 32'd7, "TABLE_ADDR after refused table accesses");

    // RUN cleared in the middle of a frame: the frame completes, the next one waits
    first = plain_detection(0);
    second = plain_detection(1);
    fork
      begin
        beat_gap_percent = 100;
        beat_gap_max = 25;
        send_detection(first);
        beat_gap_percent = 0;
      end
      begin
        while (frame_beats < 5) next_cycle();
        write_reg(CONTROL, 32'h0);
      end
    join
    if (good_frames != 1) fail("the frame in progress when RUN was cleared did not complete");
    fork
      send_detection(second);
    join_none
    read_reg(STATUS, data);
    if (data[0] !== 1'b0) fail("STATUS.IDLE reads 1 right after a detection was taken");
    write_reg(TABLE_ADDR, 32'd7);
    expect_error_write(TABLE_DATA_LO, 32'h0000_0BAD, "table while the engine is busy");
    expect_error_write(TABLE_DATA_HI, 32'h0000_0BAD, "table while the engine is busy");
    expect_error_read(TABLE_DATA_LO, "table while the engine is busy");
    expect_error_read(TABLE_DATA_HI, "table while the engine is busy");
    wait_idle(12000, "drain with RUN = 0");
    if (results_done != 1) fail("STATUS.IDLE read 1 previous the result of the last detection had left");
    if (good_frames != 1 || frame_beats != 0) fail("a beat was taken at a detection boundary while RUN was 0");
    check_reg(TABLE_ADDR, 32'd7, "TABLE_ADDR after refused table accesses");
    check_reg(TABLE_DATA_LO, {8'h0, steering[7][23:0]}, "TABLE_DATA_LO of word 7 after refused writes");
    check_reg(TABLE_DATA_HI, {8'h0, steering[7][47:24]}, "TABLE_DATA_HI of word 7 after refused writes");
    write_reg(CONTROL, 32'h1);
    while (sender_busy) next_cycle();
    wait_results(2, "after RUN was set again");

    // sticky framing error, cleared by writing one
    send_frame(first, 4, 3);
    wait_cycles(20);
    read_reg(STATUS, data);
    if (data[8] !== 1'b1) fail("STATUS.FRAMING_ERROR not set by an early snap_last");
    write_reg(STATUS, 32'h0);
    read_reg(STATUS, data);
    if (data[8] !== 1'b1) fail("STATUS.FRAMING_ERROR cleared by writing 0");
    write_reg(STATUS, ~STATUS_FRAMING);
    read_reg(STATUS, data);
    if (data[8] !== 1'b1) fail("STATUS.FRAMING_ERROR cleared by writing 1 to other bits");
    clear_sticky();
    read_reg(STATUS, data);
    if (data[8] !== 1'b0) fail("STATUS.FRAMING_ERROR not cleared by writing 1");
    final_checks();
  endtask

  // RUN: ERRORS
  task automatic run_errors();
    logic [31:0] data;
    int pivots = 0;
    int saturated = 0;
    logic [1:0] flags;
    int first;
    int second;
    int third;
    watchdog_cycles = 70000 + 80000;
    setup_engine(1'b1);
    check_sticky("start");

    // pivot clamp scenes, each alone
    for (int d = 0; d < detections; d++) begin
      flags = detection_flags(d);
      if (flags[0]) begin
        pivots++;
        send_detection(d);
        wait_results(results_done + 1, "pivot scene");
        read_reg(STATUS, data);
        if (data[9] !== 1'b1) fail($sformatf("STATUS.PIVOT_CLAMPED not set by detection %0d", d));
        check_sticky("pivot scene");
        clear_sticky();
        check_sticky("pivot cleared");
      end
    end
    if (pivots == 0) fail("tests/cases holds no detection with a clamped pivot");

    // saturated scenes
    for (int d = 0; d < detections; d++) begin
      flags = detection_flags(d);
      if (flags == 2'b10 && saturated == 0) begin
        saturated++;
        send_detection(d);
        wait_results(results_done + 1, "saturated scene");
        read_reg(STATUS, data);
        if (data[10] !== 1'b1) fail($sformatf("STATUS.D_SATURATED not set by detection %0d", d));
        check_sticky("saturated scene");
        clear_sticky();
      end
    end
    if (saturated == 0) note("tests/cases holds no detection with a saturated D, so that flag goes unchecked");

    first = plain_detection(0);
    second = plain_detection(1);
    third = plain_detection(2);

    // early snap_last
    send_frame(first, 10, 9);
    wait_cycles(10);
    check_sticky("early snap_last");
    clear_sticky();
    send_detection(first);

    // missing snap_last, discard ended by a short frame
    send_frame(second, 32, -1);
    send_frame(second, 7, 6);
    wait_cycles(10);
    check_sticky("missing snap_last");
    clear_sticky();
    send_detection(second);

    // missing snap_last, then a discarded full frame and a discarded frame with snap_last on beat 31
    send_frame(third, 32, -1);
    send_frame(third, 32, -1);
    send_frame(third, 32, 31);
    wait_cycles(10);
    check_sticky("discarded frames");
    clear_sticky();
    send_detection(third);

    // snap_last on beat 0, many times over, so the sequence number wraps
    for (int i = 0; i < 4100; i++) send_frame(first, 1, 0);
    send_detection(second);
    wait_results(results_done + 4, "good detections after framing errors");
    if (next_sequence > 100) fail("sequence number did not wrap in the bench");
    if (next_sequence != frames_ended % 4096) fail("framing model out of step");
    final_checks();
  endtask

  // RUN: GAP
  task automatic run_gap();
    int lower;
    int upper;
    longint offered;
    watchdog_cycles = 70000 + 60000;
    setup_engine(1'b1);

    // first beat after a long idle stretch
    wait_cycles(6000);
    offered = cycle;
    send_detection(plain_detection(0));
    note($sformatf("first beat after the idle gap taken %0d cycles after it was offered", first_accept_cycle - offered));
    if (first_accept_cycle - offered > 8)
      fail($sformatf("first beat after an idle gap waited %0d cycles", first_accept_cycle - offered));
    wait_results(1, "detection after an idle gap");

    // long pause inside a frame
    send_frame(plain_detection(1), 32, 31, 13, 4000);
    wait_results(2, "detection with a pause after beat 12");

    // one scene at two input levels
    lower = level_pair();
    upper = lower + 1;
    send_detection(lower);
    wait_cycles(3000);
    send_detection(upper);
    wait_results(4, "scene at two levels");
    final_checks();
  endtask

  // RUN: MBIST
  task automatic run_mbist();
    logic [31:0] data;
    longint start;
    watchdog_cycles = 70000 + 120000;
    write_reg(CONTROL, 32'h1);

    // a detection in flight when the mode rises, and another offered during it
    check_results = 1'b0;
    expect_results = 1'b0;
    send_detection(0);
    wait_cycles(300);
    #(1.3);
    mbist_used = 1'b1;
    mbist_mode = 1'b1;
    start = cycle;

    // The mode passes a synchronizer, so the offer waits until it has arrived.
    wait_cycles(8);
    fork
      send_detection(1 % detections);
    join_none
    while (mbist_done !== 1'b1) next_cycle();
    $display("FIGURE mbist_cycles %0d", cycle - start);
    if (mbist_fail !== 1'b0) fail("mbist_fail is high after the march");
    if (good_frames != 1 || frame_beats != 0) fail("a beat was taken while mbist_mode was high");
    read_reg(STATUS, data);
    if ((data & (STATUS_MBIST_DONE | STATUS_MBIST_FAIL | STATUS_MBIST_MODE)) !== (STATUS_MBIST_DONE | STATUS_MBIST_MODE))
      fail($sformatf("STATUS reads %08h at the end of the march", data));
    check_reg(MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP after the march");
    write_reg(CONTROL, 32'h0);
    expect_error_read(TABLE_DATA_LO, "table while in BIST");
    if (ignored_words != 0) note($sformatf("%0d result words left during BIST and were not checked", ignored_words));

    // leave with a clk reset and a table reload
    #(2.1);
    mbist_mode = 1'b0;
    wait_cycles(20);
    read_reg(STATUS, data);
    if (data[3] !== 1'b0) fail("STATUS.MBIST_MODE still reads 1 after mbist_mode fell");
    clk_reset_assert();
    #(100.0);
    rst_n = 1'b1;
    wait_cycles(8);
    while (sender_busy) next_cycle();
    check_results = 1'b1;
    expect_results = 1'b1;
    good_frames = 0;
    results_done = 0;
    setup_engine(1'b1);
    send_detection(plain_detection(0));
    wait_results(1, "detection after BIST");
    final_checks();
  endtask

  // MAIN
  initial begin
    int seed;
    seed = 1;
    load_vectors();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    idle_inputs();
    power_on_reset();
    note($sformatf("test %s, %0d detections in tests/cases, clk period %0.3f ns", test_name, detections, period_ns));
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "quarter":      run_quarter();
      "idle":         run_idle();
      "backpressure": run_backpressure(seed);
      "reset_clk":    run_reset_clk();
      "reset_pclk":   run_reset_pclk();
      "registers":    run_registers();
      "errors":       run_errors();
      "gap":          run_gap();
      "mbist":        run_mbist();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
