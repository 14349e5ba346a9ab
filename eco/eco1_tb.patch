--- a/tb/kediri_doa_tb.sv
+++ b/tb/kediri_doa_tb.sv
@@ -105,9 +105,12 @@
   end
 
   // The APB clock starts at an odd offset so that its edges walk across the core clock.
+  real pclk_ns = 20.0;
+
   initial begin
+    void'($value$plusargs("pclk_ns=%f", pclk_ns));
     #(3.3);
-    forever #(10.0) pclk = ~pclk;
+    forever #(pclk_ns / 2.0) pclk = ~pclk;
   end
 
   longint cycle = 0;
@@ -471,6 +474,10 @@
   bit      preset_event = 1'b0;
   int      apb_accesses = 0;
   int      apb_setups = 0;             // counts setup phases, for events timed from one
+  longint  pclk_count = 0;
+  longint  apb_setup_count = 0;        // pclk_count at the last setup phase
+
+  always @(posedge pclk) pclk_count <= pclk_count + 1;
 
   // The master is reset with its domain and abandons its access.
   always @(negedge presetn) begin
@@ -493,6 +500,7 @@
     paddr = address;
     pwdata = write ? wdata : step_random(data_random);
     apb_setups++;
+    apb_setup_count = pclk_count;
     @(posedge pclk);
     #(1.0);
     if (preset_event) begin
@@ -598,6 +606,15 @@
     if (start) write_reg(CONTROL, 32'h1);
   endtask
 
+  // After a core reset the register path relinks, and an access that meets the relink ends
+  // with PSLVERR, so set-up starts once CAPABILITY answers.
+  task automatic wait_relink(input string what);
+    logic [31:0] data;
+    bit error = 1'b1;
+    for (int tries = 0; tries < 20 && error; tries++) apb_read(CAPABILITY, data, error);
+    if (error) fail({"CAPABILITY still answers PSLVERR after 20 reads, ", what});
+  endtask
+
   task automatic power_on_reset();
     #(1.0);
     rst_n = 1'b0;
@@ -607,6 +624,7 @@
     #(9.1);
     rst_n = 1'b1;
     wait_cycles(8);
+    wait_relink("power-on");
   endtask
 
   task automatic wait_idle(input int limit, input string what);
@@ -1069,6 +1087,473 @@
     final_checks();
   endtask
 
+  // RUN: RESETS AT THE APB CLOCK RATE
+  // Detections run unchecked while the cases reset the core and rewrite LOADING and
+  // THRESHOLD, and one checked detection follows at the end.
+  bit          traffic_on = 1'b0;
+  bit          watch_apb = 1'b0;
+  logic [31:0] capability_word;
+  logic [31:0] shadow [3];            // LOADING, THRESHOLD, TABLE_ADDR as last written
+
+  // responses outside an access
+  always @(negedge pclk)
+    if (watch_apb) begin
+      if (!presetn && pready !== 1'b0)
+        fail("pready is high while presetn is asserted");
+      else if (presetn && psel !== 1'b1 && pready === 1'b1)
+        fail("pready is high with no access on the bus");
+    end
+
+  function automatic logic [11:0] case_address(input int target);
+    case (target)
+      0:       return LOADING;
+      1:       return THRESHOLD;
+      default: return TABLE_ADDR;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] case_field(input int target);
+    case (target)
+      0:       return 32'h00FF_FFFF;
+      1:       return 32'hFFFF_FFFF;
+      default: return 32'h0000_03FF;
+    endcase
+  endfunction
+
+  function automatic string case_name(input int target);
+    case (target)
+      0:       return "LOADING";
+      1:       return "THRESHOLD";
+      default: return "TABLE_ADDR";
+    endcase
+  endfunction
+
+  // Choose strings with if, because some simulators pad a choice between two literals.
+  function automatic string response(input bit error);
+    if (error) return "PSLVERR";
+    return "OKAY";
+  endfunction
+
+  task automatic start_traffic();
+    check_results = 1'b0;
+    expect_results = 1'b0;
+    traffic_on = 1'b1;
+    fork
+      for (int k = 0; traffic_on; k++) send_detection(plain_detection(k % 4));
+    join_none
+  endtask
+
+  task automatic stop_traffic(input string what);
+    int done;
+    traffic_on = 1'b0;
+    while (sender_busy) next_cycle();
+    wait_idle(20000, what);
+    check_results = 1'b1;
+    expect_results = 1'b1;
+    write_config();
+    write_reg(CONTROL, 32'h1);
+    done = results_done;
+    send_detection(plain_detection(5));
+    wait_results(done + 1, what);
+    if (ignored_words != 0) note($sformatf("%0d result words left during the reset cases and were not checked", ignored_words));
+  endtask
+
+  // Reads until an access is served, and fails if none is served within 30 pclk and 100 clk
+  // cycles of the time given.
+  task automatic read_when_served(input logic [11:0] address, input realtime from, output logic [31:0] data,
+                                  output int cycles, input string what);
+    bit error;
+    realtime limit;
+    limit = from + 30 * pclk_ns + 100 * period_ns;
+    error = 1'b1;
+    while (error && $realtime <= limit) apb_read(address, data, error);
+    cycles = int'(($realtime - from) / pclk_ns);
+    if (error || $realtime > limit)
+      fail($sformatf("%s: no access served within %0.1f ns of the reset's end", what, limit - from));
+  endtask
+
+  // The reset edge lies 0.4 of a pclk cycle into cycle 0, and the access is set up 1 ns
+  // into cycle n, so that in cycle 0 the setup comes first.
+  task automatic core_reset_case(input bit at_rise, input int n, input real length, input bit write,
+                                 input int target, input logic [31:0] value);
+    logic [11:0] address;
+    logic [31:0] want;
+    logic [31:0] data;
+    logic [31:0] after;
+    bit error;
+    bit aborted;
+    int cycles;
+    realtime start;
+    realtime rise_at;
+    realtime setup_at;
+    string what;
+    string access;
+    string edge_name;
+
+    address = write ? case_address(target) : CAPABILITY;
+    want = value & case_field(target);
+    @(posedge pclk);
+    start = $realtime;
+    rise_at = start + 10.4 * pclk_ns + (at_rise ? 0.0 : length);
+    setup_at = start + (10 + n) * pclk_ns + 1.0;
+    fork
+      begin
+        repeat (9 + n) @(posedge pclk);
+        #(0.5);
+        apb_access(write, address, value, data, error, aborted);
+      end
+      begin
+        #(rise_at - length - start);
+        clk_reset_assert();
+        #(length - 0.2);
+        rst_n = 1'b1;
+      end
+    join
+    if (write)
+      access = {"write of ", case_name(target)};
+    else
+      access = "read of CAPABILITY";
+    if (at_rise)
+      edge_name = "end";
+    else
+      edge_name = "start";
+    what = $sformatf("%s set up in cycle %0d from the %s of a %0.1f ns core reset", access, n, edge_name, length);
+    read_when_served(address, rise_at, after, cycles, what);
+
+    // straddling or later writes
+    if (!write) begin
+      if (!error && data !== capability_word)
+        fail($sformatf("%s answered OKAY with %08h, CAPABILITY is %08h", what, data, capability_word));
+    end else if (setup_at < rise_at) begin
+      if (after !== 32'h0)
+        fail($sformatf("%s answered %s and took effect after the reset: reads %08h, expected 0",
+                       what, response(error), after));
+    end else if (error) begin
+      if (after !== 32'h0) fail($sformatf("%s answered PSLVERR but reads %08h", what, after));
+    end else begin
+      if (after !== want) fail($sformatf("%s answered OKAY but reads %08h, expected %08h", what, after, want));
+    end
+    note($sformatf("%s: %s, reads %08h, served again %0d pclk cycles after rst_n rose",
+                   what, response(error), after, cycles));
+
+    write_config();
+    write_reg(CONTROL, 32'h1);
+  endtask
+
+  // A long core reset, then a 10 ns one that starts gap pclk cycles after the first ends,
+  // while the register path relinks. The write is set up in cycle n from the second start.
+  task automatic double_reset_case(input int gap, input int n, input int target, input logic [31:0] value);
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] after;
+    bit error;
+    bit aborted;
+    int cycles;
+    realtime start;
+    realtime second_fall;
+    realtime second_rise;
+    string what;
+
+    address = case_address(target);
+    @(posedge pclk);
+    start = $realtime;
+    second_fall = start + (8 + gap) * pclk_ns + 0.4 * pclk_ns + 3.1;
+    second_rise = second_fall + 10.0;
+    fork
+      begin
+        repeat (8 + gap + n) @(posedge pclk);
+        #(0.5);
+        apb_access(1'b1, address, value, data, error, aborted);
+      end
+      begin
+        #(0.4 * pclk_ns);
+        clk_reset_assert();
+        #(5.0 * pclk_ns + 3.1 - 0.2);
+        rst_n = 1'b1;
+        #(second_fall - $realtime);
+        clk_reset_assert();
+        #(10.0 - 0.2);
+        rst_n = 1'b1;
+      end
+    join
+    what = $sformatf("write of %s set up in cycle %0d from the start of a 10 ns core reset %0d pclk cycles after a long one",
+                     case_name(target), n, gap);
+    read_when_served(address, second_rise, after, cycles, what);
+    if (after !== 32'h0)
+      fail($sformatf("%s answered %s and took effect after the reset: reads %08h, expected 0", what, response(error), after));
+    note($sformatf("%s: %s, reads %08h, served again %0d pclk cycles after rst_n rose",
+                   what, response(error), after, cycles));
+    write_config();
+    write_reg(CONTROL, 32'h1);
+  endtask
+
+  // A read of LOADING set up in cycle n from the start of a 10 ns core reset, so that for
+  // the earlier cycles the reset meets the response on its way back.
+  task automatic read_across_reset_case(input int n);
+    logic [31:0] held;
+    logic [31:0] data;
+    logic [31:0] after;
+    bit error;
+    bit aborted;
+    int cycles;
+    realtime start;
+    realtime rise_at;
+    string what;
+
+    held = 32'h00A5_5A00 | (n & 32'hFF);
+    write_reg(LOADING, held);
+    @(posedge pclk);
+    start = $realtime;
+    rise_at = start + 10.4 * pclk_ns + 10.0;
+    fork
+      begin
+        repeat (9 + n) @(posedge pclk);
+        #(0.5);
+        apb_access(1'b0, LOADING, 32'h0, data, error, aborted);
+      end
+      begin
+        #(10.4 * pclk_ns);
+        clk_reset_assert();
+        #(10.0 - 0.2);
+        rst_n = 1'b1;
+      end
+    join
+    what = $sformatf("read of LOADING set up in cycle %0d from the start of a 10 ns core reset", n);
+    if (!error && data !== held)
+      fail($sformatf("%s answered OKAY with %08h, LOADING held %08h", what, data, held));
+    read_when_served(LOADING, rise_at, after, cycles, what);
+    if (after !== 32'h0) fail($sformatf("%s: LOADING reads %08h after the reset, expected 0", what, after));
+    note($sformatf("%s: %s with %08h, served again %0d pclk cycles after rst_n rose", what, response(error), data, cycles));
+    write_config();
+    write_reg(CONTROL, 32'h1);
+  endtask
+
+  task automatic core_reset_sweep();
+    real lengths [2];
+    int index = 0;
+    lengths = '{10.0, 5.0 * pclk_ns + 3.1};
+    for (int l = 0; l < 2; l++) begin
+      for (int n = -2; n <= 2; n++) begin
+        core_reset_case(1'b0, n, lengths[l], 1'b1, index % 3, 32'h5AC3_0000 | (index << 4) | 32'h3);
+        index++;
+      end
+      for (int n = -2; n <= 3; n++) begin
+        core_reset_case(1'b1, n, lengths[l], 1'b1, index % 3, 32'h5AC3_0000 | (index << 4) | 32'h3);
+        index++;
+      end
+      core_reset_case(1'b1, 1, lengths[l], 1'b0, 0, 32'h0);
+    end
+    for (int gap = 1; gap <= 6; gap++) begin
+      for (int n = -1; n <= 0; n++) begin
+        double_reset_case(gap, n, index % 3, 32'h5AC3_0000 | (index << 4) | 32'h3);
+        index++;
+      end
+    end
+    for (int n = -5; n <= 0; n++) read_across_reset_case(n);
+  endtask
+
+  task automatic run_reset_core_ratio();
+    watchdog_cycles = 70000 + longint'(5000 * 8 * pclk_ns / period_ns);
+    watch_apb = 1'b1;
+    setup_engine(1'b1);
+    read_reg(CAPABILITY, capability_word);
+    start_traffic();
+    wait_cycles(400);
+    core_reset_sweep();
+    stop_traffic("after the core reset cases");
+    final_checks();
+  endtask
+
+  // presetn falls offset ns after the setup phase of a write and is held for length ns. The
+  // next access is set up in the first pclk cycle that the master has free after the release.
+  task automatic apb_reset_case(input int index, input real offset, input real length);
+    int target;
+    int other;
+    int third;
+    logic [31:0] value;
+    logic [31:0] other_value;
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [31:0] first;
+    logic [31:0] after;
+    logic [31:0] other_after;
+    logic [31:0] third_after;
+    bit error;
+    bit aborted;
+    bit first_error;
+    bit other_error;
+    bit read_error;
+    int setups;
+    longint released;
+    longint next_setup;
+    string what;
+    string outcome;
+
+    target = index % 3;
+    other = (index + 1) % 3;
+    third = (index + 2) % 3;
+    value = (32'h5AC3_0000 | (index << 4) | 32'h3) & case_field(target);
+    other_value = (32'hA53C_0000 | (index << 4) | 32'h9) & case_field(other);
+    previous = shadow[target];
+    what = $sformatf("presetn %0.1f ns after the setup of a write of %s, held %0.1f ns", offset, case_name(target), length);
+
+    // The bus idles first, so that the bridge raises the request one cycle after the setup.
+    wait_pclk(2);
+    setups = apb_setups;
+    fork
+      apb_access(1'b1, case_address(target), value, data, error, aborted);
+      begin
+        wait (apb_setups > setups);
+        #(offset);
+        presetn = 1'b0;
+        #(length);
+        presetn = 1'b1;
+        released = pclk_count;
+      end
+    join
+
+    // first access after the release
+    if (index % 2 == 0) begin
+      apb_write(case_address(other), other_value, other_error);
+      next_setup = apb_setup_count;
+      apb_read(case_address(other), other_after, read_error);
+      apb_read(case_address(target), first, first_error);
+    end else begin
+      apb_read(case_address(target), first, first_error);
+      next_setup = apb_setup_count;
+      apb_write(case_address(other), other_value, other_error);
+      apb_read(case_address(other), other_after, read_error);
+    end
+    if (other_error !== 1'b0) fail($sformatf("%s: the next write, to %s, answered PSLVERR", what, case_name(other)));
+    if (read_error !== 1'b0 || other_after !== other_value)
+      fail($sformatf("%s: %s written with %08h reads %08h (%s)", what, case_name(other), other_value, other_after,
+                     response(read_error)));
+    if (first_error !== 1'b0) fail($sformatf("%s: a read of %s after the release answered PSLVERR", what, case_name(target)));
+
+    // abandoned write: old or new value, and nothing else changes
+    read_reg(case_address(target), after);
+    read_reg(case_address(third), third_after);
+    if (!aborted && error)
+      fail($sformatf("%s: the write answered PSLVERR ahead of presetn", what));
+    if (!aborted && after !== value)
+      fail($sformatf("%s: the write answered OKAY ahead of presetn but %s reads %08h", what, case_name(target), after));
+    if (after !== previous && after !== value)
+      fail($sformatf("%s: %s reads %08h, expected %08h or %08h", what, case_name(target), after, previous, value));
+    if (after === other_value)
+      fail($sformatf("%s: %s took the data of the next write", what, case_name(target)));
+    if (first_error === 1'b0 && first !== after)
+      fail($sformatf("%s: %s read %08h after the release and %08h later", what, case_name(target), first, after));
+    if (third_after !== shadow[third])
+      fail($sformatf("%s: %s changed from %08h to %08h", what, case_name(third), shadow[third], third_after));
+    check_reg(CONTROL, 32'h1, $sformatf("%s: CONTROL", what));
+    shadow[target] = after;
+    shadow[other] = other_value;
+
+    if (!aborted)
+      outcome = "answered OKAY ahead of presetn";
+    else if (after === previous)
+      outcome = "abandoned and dropped";
+    else
+      outcome = "abandoned and completed";
+    note($sformatf("%s: %s, %s reads %08h, next access set up in pclk cycle %0d after the release",
+                   what, outcome, case_name(target), after, next_setup - released));
+  endtask
+
+  // Both resets fall during a write and rise together.
+  task automatic both_resets_case(input real length);
+    logic [31:0] data;
+    logic [31:0] after;
+    bit error;
+    bit aborted;
+    bit first_error;
+    int setups;
+    int cycles;
+    realtime rise_at;
+    string what;
+    what = $sformatf("rst_n and presetn held %0.1f ns from 1.05 pclk cycles after the setup of a write of THRESHOLD", length);
+    wait_pclk(2);
+    setups = apb_setups;
+    fork
+      apb_access(1'b1, THRESHOLD, 32'h3CA5_5AC3, data, error, aborted);
+      begin
+        wait (apb_setups > setups);
+        #(1.05 * pclk_ns);
+        presetn = 1'b0;
+        clk_reset_assert();
+        #(length - 0.2);
+        presetn = 1'b1;
+        rst_n = 1'b1;
+        rise_at = $realtime;
+      end
+    join
+    apb_write(LOADING, 32'h0012_3456, first_error);
+    read_when_served(THRESHOLD, rise_at, after, cycles, what);
+    if (after !== 32'h0) fail($sformatf("%s: THRESHOLD reads %08h after the resets, expected 0", what, after));
+    read_reg(LOADING, data);
+    if (first_error === 1'b0 && data !== 32'h0012_3456)
+      fail($sformatf("%s: the next write to LOADING answered OKAY but LOADING reads %08h", what, data));
+    if (first_error !== 1'b0 && data !== 32'h0)
+      fail($sformatf("%s: the next write to LOADING answered PSLVERR but LOADING reads %08h", what, data));
+    check_reg(TABLE_ADDR, 32'h0, $sformatf("%s: TABLE_ADDR", what));
+    check_reg(CONTROL, 32'h0, $sformatf("%s: CONTROL", what));
+    if (!aborted) fail($sformatf("%s: the write was answered (%s) ahead of the resets", what, response(error)));
+    note($sformatf("%s: abandoned, next write %s, served again %0d pclk cycles after the release",
+                   what, response(first_error), cycles));
+    write_config();
+    write_reg(CONTROL, 32'h1);
+  endtask
+
+  task automatic apb_reset_sweep();
+    real offsets [7] = '{0.05, 0.4, 1.05, 1.4, 2.05, 2.4, 3.05};
+    real lengths [2];
+    int index = 0;
+    lengths = '{10.0, 4.0 * pclk_ns + 3.1};
+    shadow[0] = loading_value;
+    shadow[1] = threshold_value;
+    shadow[2] = 32'h0;
+    for (int l = 0; l < 2; l++)
+      for (int i = 0; i < 7; i++) begin
+        apb_reset_case(index, offsets[i] * pclk_ns, lengths[l]);
+        index++;
+      end
+    both_resets_case(lengths[1]);
+  endtask
+
+  task automatic run_reset_apb_ratio();
+    watchdog_cycles = 70000 + longint'(3000 * 8 * pclk_ns / period_ns);
+    watch_apb = 1'b1;
+    setup_engine(1'b1);
+    start_traffic();
+    wait_cycles(400);
+    apb_reset_sweep();
+    stop_traffic("after the APB reset cases");
+    final_checks();
+  endtask
+
+  // Both sweeps at pclk 50, 20 and 5 MHz in one run. The tables are loaded at the first
+  // rate, and the period changes between sweeps while the bus is idle.
+  task automatic run_reset_ratio();
+    real periods [3] = '{20.0, 50.0, 200.0};
+    watchdog_cycles = 70000 + longint'(8000 * 8 * 200.0 / period_ns);
+    watch_apb = 1'b1;
+    setup_engine(1'b1);
+    read_reg(CAPABILITY, capability_word);
+    start_traffic();
+    wait_cycles(400);
+    foreach (periods[p]) begin
+      pclk_ns = periods[p];
+      wait_pclk(4);
+      note($sformatf("pclk period %0.1f ns", pclk_ns));
+      core_reset_sweep();
+      write_reg(TABLE_ADDR, 32'h0);
+      write_config();
+      write_reg(CONTROL, 32'h1);
+      apb_reset_sweep();
+    end
+    stop_traffic("after the reset cases");
+    final_checks();
+  endtask
+
   // RUN: REGISTERS
   task automatic run_registers();
     logic [31:0] data;
@@ -1376,6 +1861,7 @@
     #(100.0);
     rst_n = 1'b1;
     wait_cycles(8);
+    wait_relink("after the reset that ends BIST");
     while (sender_busy) next_cycle();
     check_results = 1'b1;
     expect_results = 1'b1;
@@ -1405,6 +1891,9 @@
       "backpressure": run_backpressure(seed);
       "reset_clk":    run_reset_clk();
       "reset_pclk":   run_reset_pclk();
+      "reset_core_ratio": run_reset_core_ratio();
+      "reset_apb_ratio":  run_reset_apb_ratio();
+      "reset_ratio":      run_reset_ratio();
       "registers":    run_registers();
       "errors":       run_errors();
       "gap":          run_gap();
