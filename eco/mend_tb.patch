--- a/tb/kediri_doa_tb.sv	2026-12-22 16:31:08.851141399 +0000
+++ b/tb/kediri_doa_tb.sv	2026-12-22 16:31:08.853659102 +0000
@@ -606,6 +606,28 @@
     if (start) write_reg(CONTROL, 32'h1);
   endtask
 
+  // TABLE READ-BACK
+  task automatic read_table_word(input logic [9:0] address, output logic [47:0] word);
+    logic [31:0] low;
+    logic [31:0] high;
+    write_reg(TABLE_ADDR, {22'h0, address});
+    read_reg(TABLE_DATA_LO, low);
+    read_reg(TABLE_DATA_HI, high);
+    word = {high[23:0], low[23:0]};
+  endtask
+
+  task automatic check_table(input string what);
+    logic [31:0] low;
+    logic [31:0] high;
+    write_reg(TABLE_ADDR, 32'h0);
+    for (int a = 0; a < 1024; a++) begin
+      read_reg(TABLE_DATA_LO, low);
+      read_reg(TABLE_DATA_HI, high);
+      if ({high[23:0], low[23:0]} !== steering[a])
+        fail($sformatf("%s: table word %0d reads %06h_%06h, loaded %012h", what, a, high[23:0], low[23:0], steering[a]));
+    end
+  endtask
+
   // After a core reset the register path relinks, and an access that meets the relink ends
   // with PSLVERR, so set-up starts once CAPABILITY answers.
   task automatic wait_relink(input string what);
@@ -893,7 +915,7 @@
     int setups;
     string outcome;
     logic [31:0] first_loading = 32'h0013_5790;
-    watchdog_cycles = 70000 + 60000;
+    watchdog_cycles = 70000 + 150000;
     setup_engine(1'b1);
 
     // mid-traffic, with a result waiting and a frame half sent
@@ -1008,9 +1030,162 @@
     write_reg(CONTROL, 32'h1);
     send_detection(plain_detection(5));
     wait_results(results_done + 1, "after the last clk reset");
+
+    // steering banks and register responses met by core resets
+    scan_reset_sweep();
+    table_write_reset_sweep();
+    check_table("after the core resets during scans and table writes");
+    read_reset_sweep();
+    write_config();
+    write_reg(CONTROL, 32'h1);
+    send_detection(plain_detection(6));
+    wait_results(results_done + 1, "after the table and response cases");
     final_checks();
   endtask
 
+  // CORE RESET DURING A SCAN
+  // The lanes scan a detection from about 2,300 to 4,900 cycles after its last beat and read
+  // their steering banks nearly every cycle. rst_n falls fraction of a period after an edge.
+  task automatic scan_reset_case(input int delay, input real fraction);
+    string what;
+    what = $sformatf("core reset %0d cycles and %0.2f of a period after the last beat of a detection", delay, fraction);
+    write_config();
+    write_reg(CONTROL, 32'h1);
+    send_detection(plain_detection(1));
+    while (cycle < last_accept_cycle + delay) next_cycle();
+    @(posedge clk);
+    #(fraction * period_ns);
+    clk_reset_assert();
+    #(30.0);
+    rst_n = 1'b1;
+    wait_cycles(8);
+    wait_relink(what);
+    check_reg(STATUS, STATUS_IDLE, {"STATUS after a ", what});
+    note({what, ": relinked"});
+  endtask
+
+  task automatic scan_reset_sweep();
+    scan_reset_case(2500, 0.3);
+    scan_reset_case(3300, 0.8);
+    scan_reset_case(4100, 0.55);
+    scan_reset_case(4800, 0.05);
+  endtask
+
+  // CORE RESET DURING A TABLE WRITE
+  // rst_n falls fraction of a period after the given rising edge of clk counted from the
+  // setup of the TABLE_DATA_HI write. The word in flight holds its old or its new value, and
+  // the words of its bank whose address shares its set bits keep theirs, because a reset that
+  // clears the address pins part way would write one of them.
+  function automatic logic [9:0] table_case_word(input int index);
+    logic [7:0] offset;
+    logic [1:0] bank;
+    offset = (8'h1 << (7 - index % 6)) | (8'h1 << (index % 2));
+    bank = index[1:0];
+    return {offset[7:2], bank, offset[1:0]};
+  endfunction
+
+  task automatic table_write_reset_case(input int index, input int edges, input real fraction);
+    logic [9:0] address;
+    logic [9:0] high_bit;
+    logic [9:0] low_bit;
+    logic [9:0] others [3];
+    logic [47:0] previous;
+    logic [47:0] value;
+    logic [47:0] landed;
+    logic [47:0] word;
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    int setups;
+    string what;
+
+    address = table_case_word(index);
+    previous = steering[address];
+    value = ~previous;
+    what = $sformatf("core reset %0.2f of a period after clk edge %0d of a write of table word %0d",
+                     fraction, edges, address);
+    write_reg(TABLE_ADDR, {22'h0, address});
+    write_reg(TABLE_DATA_LO, {8'h0, value[23:0]});
+    setups = apb_setups;
+    fork
+      apb_access(1'b1, TABLE_DATA_HI, {8'h0, value[47:24]}, data, error, aborted);
+      begin
+        wait (apb_setups > setups);
+        repeat (edges) @(posedge clk);
+        #(fraction * period_ns);
+        clk_reset_assert();
+        #(20.0);
+        rst_n = 1'b1;
+      end
+    join
+    wait_cycles(8);
+    wait_relink(what);
+
+    read_table_word(address, landed);
+    if (landed !== previous && landed !== value)
+      fail($sformatf("%s: the word reads %012h, expected %012h or %012h", what, landed, previous, value));
+    if (!aborted && !error && landed !== value)
+      fail($sformatf("%s: the write answered OKAY but the word reads %012h", what, landed));
+    high_bit = 10'h1 << (9 - index % 6);
+    low_bit = 10'h1 << (index % 2);
+    others = '{address & ~high_bit, address & ~low_bit, address & ~(high_bit | low_bit)};
+    foreach (others[i]) begin
+      read_table_word(others[i], word);
+      if (word !== steering[others[i]])
+        fail($sformatf("%s: table word %0d reads %012h, loaded %012h", what, others[i], word, steering[others[i]]));
+    end
+    note($sformatf("%s: %s, the word holds its %s value", what, response(error), (landed === value) ? "new" : "old"));
+
+    write_reg(TABLE_ADDR, {22'h0, address});
+    write_reg(TABLE_DATA_LO, {8'h0, previous[23:0]});
+    write_reg(TABLE_DATA_HI, {8'h0, previous[47:24]});
+  endtask
+
+  task automatic table_write_reset_sweep();
+    real fractions [4] = '{0.1, 0.35, 0.6, 0.85};
+    int index = 0;
+    for (int edges = 11; edges <= 16; edges++)
+      foreach (fractions[f]) begin
+        table_write_reset_case(index, edges, fractions[f]);
+        index++;
+      end
+  endtask
+
+  // CORE RESET DURING A READ
+  // rst_n falls offset ns after the setup of a read of LOADING, from before the register file
+  // answers until after the bridge has taken the response.
+  task automatic read_reset_case(input real offset, input real length);
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    int setups;
+    string what;
+    what = $sformatf("read of LOADING with a %0.1f ns core reset %0.1f ns after its setup", length, offset);
+    write_reg(LOADING, 32'h00AB_CDEF);
+    wait_pclk(2);
+    setups = apb_setups;
+    fork
+      apb_access(1'b0, LOADING, 32'h0, data, error, aborted);
+      begin
+        wait (apb_setups > setups);
+        #(offset);
+        clk_reset_assert();
+        #(length - 0.2);
+        rst_n = 1'b1;
+      end
+    join
+    if (!error && data !== 32'h00AB_CDEF)
+      fail($sformatf("%s answered OKAY with %08h, LOADING held 00abcdef", what, data));
+    note($sformatf("%s: %s with %08h", what, response(error), data));
+    wait_cycles(8);
+    wait_relink(what);
+  endtask
+
+  task automatic read_reset_sweep();
+    for (int i = 0; i < 32; i++)
+      read_reset_case(30.0 + 3.7 * i, (i % 2) ? 10.0 : 3.0 * pclk_ns);
+  endtask
+
   // RUN: PCLK RESET
   task automatic preset_during_write(input logic [11:0] address, input logic [31:0] value,
                                      input logic [31:0] field, input real offset, input string name);
@@ -1818,10 +1993,64 @@
   endtask
 
   // RUN: MBIST
+  // Leaving BIST: lower the mode, reset the core, wait for the relink and reload the tables.
+  // Result words that leave before the reset are not checked.
+  task automatic leave_bist(input int settle, input string what);
+    logic [31:0] data;
+    logic [47:0] word;
+    int ignored;
+    int background_addresses[8] = '{0, 5, 10, 15, 262, 521, 771, 1023};
+    #(2.1);
+    mbist_mode = 1'b0;
+    wait_cycles(20);
+    read_reg(STATUS, data);
+    if (data[3] !== 1'b0) fail($sformatf("%s: STATUS.MBIST_MODE still reads 1 after mbist_mode fell", what));
+    ignored = ignored_words;
+    wait_cycles(settle);
+    if (ignored_words != ignored)
+      note($sformatf("%0d result words left between the end of BIST and the reset", ignored_words - ignored));
+    clk_reset_assert();
+    #(100.0);
+    rst_n = 1'b1;
+    wait_cycles(8);
+    wait_relink(what);
+
+    // The march leaves data 0, the 01 background, in the steering banks.
+    foreach (background_addresses[k]) begin
+      read_table_word(background_addresses[k], word);
+      if (word !== {24{2'b01}})
+        fail($sformatf("%s: table word %0d reads %012h after the march, not the 01 background", what,
+                       background_addresses[k], word));
+    end
+    while (sender_busy) next_cycle();
+    check_results = 1'b1;
+    expect_results = 1'b1;
+    setup_engine(1'b1);
+  endtask
+
+  // The march overwrites the factor banks that the lanes read while they scan a detection.
+  task automatic bist_during_scan(input int delay);
+    string what;
+    what = $sformatf("BIST entered %0d cycles after the last beat of a detection", delay);
+    check_results = 1'b0;
+    expect_results = 1'b0;
+    send_detection(plain_detection(2));
+    while (cycle < last_accept_cycle + delay) next_cycle();
+    #(1.3);
+    mbist_used = 1'b1;
+    mbist_mode = 1'b1;
+    while (mbist_done !== 1'b1) next_cycle();
+    if (mbist_fail !== 1'b0) fail({what, ": mbist_fail is high after the march"});
+    leave_bist(0, {"after ", what});
+    for (int k = 0; k < 2; k++) send_detection(plain_detection(3 + k));
+    wait_results(results_done + 2, {"detections after ", what});
+  endtask
+
   task automatic run_mbist();
     logic [31:0] data;
     longint start;
-    watchdog_cycles = 70000 + 120000;
+    longint done_cycle;
+    watchdog_cycles = 70000 + 200000;
     write_reg(CONTROL, 32'h1);
 
     // a detection in flight when the mode rises, and another offered during it
@@ -1840,6 +2069,7 @@
       send_detection(1 % detections);
     join_none
     while (mbist_done !== 1'b1) next_cycle();
+    done_cycle = cycle;
     $display("FIGURE mbist_cycles %0d", cycle - start);
     if (mbist_fail !== 1'b0) fail("mbist_fail is high after the march");
     if (good_frames != 1 || frame_beats != 0) fail("a beat was taken while mbist_mode was high");
@@ -1851,25 +2081,18 @@
     expect_error_read(TABLE_DATA_LO, "table while in BIST");
     if (ignored_words != 0) note($sformatf("%0d result words left during BIST and were not checked", ignored_words));
 
-    // leave with a clk reset and a table reload
-    #(2.1);
-    mbist_mode = 1'b0;
-    wait_cycles(20);
-    read_reg(STATUS, data);
-    if (data[3] !== 1'b0) fail("STATUS.MBIST_MODE still reads 1 after mbist_mode fell");
-    clk_reset_assert();
-    #(100.0);
-    rst_n = 1'b1;
-    wait_cycles(8);
-    wait_relink("after the reset that ends BIST");
-    while (sender_busy) next_cycle();
-    check_results = 1'b1;
-    expect_results = 1'b1;
+    // The detection held in its covariance goes on once the mode falls, and has time to
+    // reach the scan before the reset.
+    while (cycle < done_cycle + 400) next_cycle();
+    leave_bist(6000, "after the reset that ends BIST");
     good_frames = 0;
     results_done = 0;
-    setup_engine(1'b1);
     send_detection(plain_detection(0));
     wait_results(1, "detection after BIST");
+
+    // BIST entered while the lanes scan, early and late in the scan
+    bist_during_scan(2400);
+    bist_during_scan(4800);
     final_checks();
   endtask
 
