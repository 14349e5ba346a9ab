--- a/tb/kediri_doa_tb.sv
+++ b/tb/kediri_doa_tb.sv
@@ -2046,6 +2046,139 @@
     wait_results(results_done + 2, {"detections after ", what});
   endtask
 
+  // TABLE ACCESS MET BY A MODE CHANGE
+  // mbist_mode may change at any time, so a table access that meets the change may end OKAY
+  // or with PSLVERR. An OKAY read carries the word at TABLE_ADDR, a write answered OKAY
+  // lands, and an access answered PSLVERR has no effect. Only an OKAY moves TABLE_ADDR on. The mode changes offset ns after the
+  // setup of the TABLE_DATA_HI access, from before the register file decodes it until after
+  // it has ended.
+  task automatic write_table_word(input logic [9:0] address, input logic [47:0] word);
+    write_reg(TABLE_ADDR, {22'h0, address});
+    write_reg(TABLE_DATA_LO, {8'h0, word[23:0]});
+    write_reg(TABLE_DATA_HI, {8'h0, word[47:24]});
+  endtask
+
+  // Two words of one steering bank, whose high halves differ.
+  function automatic logic [9:0] mode_case_word(input int index, input bit second);
+    logic [7:0] row;
+    logic [1:0] bank;
+    row = 8'(7 * index + 3) ^ (second ? 8'h24 : 8'h00);
+    bank = index[1:0];
+    return {row[7:2], bank, row[1:0]};
+  endfunction
+
+  task automatic check_table_step(input logic [9:0] address, input bit error, input string what);
+    logic [9:0] next;
+    next = error ? address : address + 10'd1;
+    check_reg(TABLE_ADDR, {22'h0, next}, $sformatf("TABLE_ADDR after the %s answered %s", what, response(error)));
+  endtask
+
+  task automatic leave_mode_case(input string what);
+    wait_cycles(20);
+    clk_reset_assert();
+    #(100.0);
+    rst_n = 1'b1;
+    wait_cycles(8);
+    wait_relink(what);
+  endtask
+
+  // Rise: a read of TABLE_DATA_HI follows a read of another word of the same bank, whose
+  // word the bank's read capture still holds.
+  task automatic table_read_rise_case(input int index, input real offset);
+    logic [9:0] first;
+    logic [9:0] address;
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    int setups;
+    string what;
+    first = mode_case_word(index, 1'b0);
+    address = mode_case_word(index, 1'b1);
+    what = $sformatf("read of table word %0d with mbist_mode rising %0.1f ns after its setup", address, offset);
+    if (steering[first][47:24] === steering[address][47:24])
+      fail($sformatf("%s: words %0d and %0d hold the same high half", what, first, address));
+    write_table_word(first, steering[first]);
+    write_table_word(address, steering[address]);
+    write_reg(TABLE_ADDR, {22'h0, first});
+    check_reg(TABLE_DATA_HI, {8'h0, steering[first][47:24]}, $sformatf("TABLE_DATA_HI of word %0d", first));
+    write_reg(TABLE_ADDR, {22'h0, address});
+    setups = apb_setups;
+    fork
+      apb_access(1'b0, TABLE_DATA_HI, 32'h0, data, error, aborted);
+      begin
+        wait (apb_setups > setups);
+        #(offset);
+        mbist_used = 1'b1;
+        mbist_mode = 1'b1;
+      end
+    join
+    if (!error && data !== {8'h0, steering[address][47:24]})
+      fail($sformatf("%s answered OKAY with %08h, the word's high half is %06h", what, data, steering[address][47:24]));
+    check_table_step(address, error, what);
+    note($sformatf("%s: %s", what, response(error)));
+    while (mbist_done !== 1'b1) next_cycle();
+    if (mbist_fail !== 1'b0) fail({what, ": mbist_fail is high after the march"});
+    #(2.1);
+    mbist_mode = 1'b0;
+    leave_mode_case(what);
+  endtask
+
+  // Fall: after the march, a write of TABLE_DATA_HI completes the word whose low half was
+  // held before the mode rose. The core reset that follows keeps the tables.
+  task automatic table_write_fall_case(input int index, input real offset);
+    logic [9:0] address;
+    logic [47:0] value;
+    logic [47:0] landed;
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    int setups;
+    string what;
+    address = mode_case_word(index, 1'b0);
+    value = ~steering[address];
+    what = $sformatf("write of table word %0d with mbist_mode falling %0.1f ns after its setup", address, offset);
+    write_reg(TABLE_ADDR, {22'h0, address});
+    write_reg(TABLE_DATA_LO, {8'h0, value[23:0]});
+    #(1.3);
+    mbist_used = 1'b1;
+    mbist_mode = 1'b1;
+    while (mbist_done !== 1'b1) next_cycle();
+    if (mbist_fail !== 1'b0) fail({what, ": mbist_fail is high after the march"});
+    write_reg(TABLE_ADDR, {22'h0, address});
+    setups = apb_setups;
+    fork
+      apb_access(1'b1, TABLE_DATA_HI, {8'h0, value[47:24]}, data, error, aborted);
+      begin
+        wait (apb_setups > setups);
+        #(offset);
+        mbist_mode = 1'b0;
+      end
+    join
+    check_table_step(address, error, what);
+    leave_mode_case(what);
+    read_table_word(address, landed);
+    if (!error && landed !== value)
+      fail($sformatf("%s answered OKAY, but the word reads %012h, not %012h", what, landed, value));
+    if (error && landed !== {24{2'b01}})
+      fail($sformatf("%s answered PSLVERR, but the word reads %012h, not the march's 01 background", what, landed));
+    note($sformatf("%s: %s", what, response(error)));
+  endtask
+
+  task automatic table_mode_sweep();
+    int index = 0;
+    write_reg(CONTROL, 32'h0);
+    wait_idle(20000, "before the table accesses met by a mode change");
+    watchdog_cycles = cycle + 200000;
+    for (real offset = 15.0; offset < 95.0; offset += 3.1) begin
+      table_read_rise_case(index, offset);
+      index++;
+    end
+    for (real offset = 15.0; offset < 95.0; offset += 3.1) begin
+      table_write_fall_case(index, offset);
+      index++;
+    end
+  endtask
+
   task automatic run_mbist();
     logic [31:0] data;
     longint start;
@@ -2093,6 +2226,9 @@
     // BIST entered while the lanes scan, early and late in the scan
     bist_during_scan(2400);
     bist_during_scan(4800);
+
+    // table accesses met by the rise and by the fall of the mode
+    table_mode_sweep();
     final_checks();
   endtask
 
