--- a/rtl/doa_apb_bridge.v
+++ b/rtl/doa_apb_bridge.v
@@ -113,9 +113,9 @@
     // TRANSFER CONTROL
     // A transfer is taken up in its first cycle with the gate open and the handshake closed,
     // which is the first access cycle after an idle bus and the setup cycle of a back-to-back
-    // transfer. A request still waiting when the clk side is seen in reset is given up with
-    // PSLVERR, so a clk domain held in reset never stalls the bus. After presetn a transfer
-    // waits for the flush.
+    // transfer. A request still waiting when the clk side is seen in reset, or asks for a
+    // relink after a reset too short to be seen, is given up with PSLVERR, so a clk domain
+    // held in reset never stalls the bus. After presetn a transfer waits for the flush.
     reg pready_q;
     reg pslverr_q;
     reg [31:0] prdata_q;
@@ -133,7 +133,7 @@
         end
     end
     wire finish = req_q & ack_seen;
-    wire abandon = req_q & ~ack_seen & clk_in_reset;
+    wire abandon = req_q & ~ack_seen & (clk_in_reset | relink_seen);
 
     always @(posedge pclk or negedge presetn) begin
         if (!presetn) begin
@@ -164,6 +164,17 @@
         end
     end
 
+    // HELD RESPONSE CHECK
+    // The register file's response crosses without a synchronizer, so it must not change
+    // between the pclk edge before finish and finish itself, a core reset included.
+    reg [32:0] response_last;
+
+    always @(posedge pclk) begin
+        if (finish)
+            assert ({ack_err, ack_rdata} === response_last);
+        response_last <= {ack_err, ack_rdata};
+    end
+
     // HELD REQUEST
     // These flops have no reset and load only when a request starts, because after a presetn
     // the clk side may still complete the abandoned access with them.
--- a/rtl/doa_regs.v
+++ b/rtl/doa_regs.v
@@ -83,7 +83,8 @@
     // rises only once the answer reads low in a sample taken after the reset, because an
     // answer from an earlier handshake may still be on its way. The answer is synchronized
     // inverted, so that it reads high until the first such sample. A request that reaches
-    // the register file before the relink is refused.
+    // the register file before the relink is not served, so the held response stays as the
+    // bridge may still take it, and the bridge gives the request up once it sees the relink.
     wire relink_ack_low;
     reg relink_q;
     reg armed;
@@ -147,7 +148,7 @@
             ack_q <= 1'b0;
             dropped <= 1'b0;
         end else if (!busy) begin
-            busy <= req_seen & ~ack_q & ~flush_asked & ~flush_ack_q;
+            busy <= req_seen & ~ack_q & ~flush_asked & ~flush_ack_q & armed;
             ack_q <= ack_q & req_seen;
             dropped <= 1'b0;
         end else begin
@@ -157,12 +158,24 @@
         end
     end
 
+    // RESET AT A CLK EDGE
+    // The steering request and the table address and held word behind it take the core reset
+    // only at a clk edge. Cleared asynchronously, they could reach a steering bank as a write
+    // of the wrong word in the cycle of the reset.
+    wire sync_rst_n;
+
+    doa_sync_noreset u_reset_sync (
+        .clk (clk),
+        .d   (rst_n),
+        .q   (sync_rst_n)
+    );
+
     // ROOT GATE
     wire root_clk;
 
     doa_clock_gate u_root_gate (
         .clk         (clk),
-        .enable      (busy),
+        .enable      (busy | ~sync_rst_n),
         .test_enable (scan_en),
         .gated_clk   (root_clk)
     );
@@ -171,14 +184,16 @@
     reg [2:0] phase;
     reg table_read;
 
-    wire decode = (phase == PHASE_DECODE);
-    wire capture = (phase == PHASE_CAPTURE);
+    // The root gate also opens for the clk-edge reset while no access runs, so every phase
+    // term is qualified with busy and the counter rests at decode.
+    wire decode = busy & (phase == PHASE_DECODE);
+    wire capture = busy & (phase == PHASE_CAPTURE);
     assign last = ((phase == PHASE_COMMIT) & ~table_read) | capture;
 
     always @(posedge root_clk or negedge rst_n) begin
         if (!rst_n) begin
             phase <= PHASE_DECODE;
-        end else if (last) begin
+        end else if (last | ~busy) begin
             phase <= PHASE_DECODE;
         end else begin
             phase <= phase + 3'd1;
@@ -208,7 +223,7 @@
     wire table_data = hit_table_lo | hit_table_hi;
     wire table_open = ~run_q & engine_idle & ~bist_mode;
 
-    wire refuse = ~armed | ~mapped | (req_write & read_only) | (table_data & ~table_open);
+    wire refuse = ~mapped | (req_write & read_only) | (table_data & ~table_open);
     wire accept_write = ~refuse & req_write;
     wire sram_read = ~refuse & ~req_write & table_data;
     wire sram_write = accept_write & hit_table_hi;
@@ -252,7 +267,9 @@
     end
 
     // STEERING TABLE REQUEST
-    // The bus is zero outside the request cycle, so the top can OR it with the scan sequencer.
+    // Request and write enable are zero outside the request cycle, so the top can OR them
+    // with the scan sequencer. Address and data follow registers that change only at an
+    // edge, so that a request taken in the cycle of a core reset still names its own word.
     reg [3:0] steer_req_q;
     reg steer_we_q;
     reg [7:0] steer_addr_q;
@@ -260,25 +277,24 @@
     reg read_high;
     reg [1:0] read_bank;
 
-    always @(posedge root_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge root_clk) begin
+        if (!sync_rst_n) begin
             steer_req_q <= 4'd0;
             steer_we_q <= 1'b0;
-            steer_addr_q <= 8'd0;
-            steer_wdata_q <= 48'd0;
         end else if (decode & (sram_read | sram_write)) begin
             steer_req_q <= 4'd1 << table_addr_q[3:2];
             steer_we_q <= sram_write;
-            steer_addr_q <= {table_addr_q[9:4], table_addr_q[1:0]};
-            steer_wdata_q <= sram_write ? {req_wdata[23:0], table_lo_q} : 48'd0;
         end else begin
             steer_req_q <= 4'd0;
             steer_we_q <= 1'b0;
-            steer_addr_q <= 8'd0;
-            steer_wdata_q <= 48'd0;
         end
     end
 
+    always @(posedge root_clk) begin
+        steer_addr_q <= {table_addr_q[9:4], table_addr_q[1:0]};
+        steer_wdata_q <= {req_wdata[23:0], table_lo_q};
+    end
+
     always @(posedge root_clk or negedge rst_n) begin
         if (!rst_n) begin
             table_read <= 1'b0;
@@ -292,8 +308,10 @@
     end
 
     // RESPONSE
-    // The error flag resets to 1, so a response that a core reset cuts short reads as
-    // PSLVERR in the bridge and never as an OKAY with cleared data.
+    // The response has no reset and loads only during an access, because the bridge may still
+    // take it for up to two pclk edges after a core reset has cleared the acknowledge. A
+    // response that the reset cuts short ends with PSLVERR through the bridge's synchronized
+    // view of the reset.
     reg [31:0] ack_rdata_q;
     reg ack_err_q;
     reg [47:0] bank_word;
@@ -307,11 +325,8 @@
         endcase
     end
 
-    always @(posedge root_clk or negedge rst_n) begin
-        if (!rst_n) begin
-            ack_rdata_q <= 32'd0;
-            ack_err_q <= 1'b1;
-        end else if (decode) begin
+    always @(posedge root_clk) begin
+        if (decode) begin
             ack_rdata_q <= (refuse | req_write) ? 32'd0 : read_value;
             ack_err_q <= refuse;
         end else if (capture) begin
@@ -369,13 +384,13 @@
 
     doa_clock_gate u_table_addr_gate (
         .clk         (root_clk),
-        .enable      (write_table_addr),
+        .enable      (write_table_addr | ~sync_rst_n),
         .test_enable (scan_en),
         .gated_clk   (table_addr_clk)
     );
 
-    always @(posedge table_addr_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge table_addr_clk) begin
+        if (!sync_rst_n) begin
             table_addr_q <= 10'd0;
         end else if (hit_table_hi) begin
             table_addr_q <= table_addr_q + 10'd1;
@@ -389,13 +404,13 @@
 
     doa_clock_gate u_table_lo_gate (
         .clk         (root_clk),
-        .enable      (write_table_lo),
+        .enable      (write_table_lo | ~sync_rst_n),
         .test_enable (scan_en),
         .gated_clk   (table_lo_clk)
     );
 
-    always @(posedge table_lo_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge table_lo_clk) begin
+        if (!sync_rst_n) begin
             table_lo_q <= 24'd0;
         end else begin
             table_lo_q <= req_wdata[23:0];
--- a/rtl/doa_scan.v
+++ b/rtl/doa_scan.v
@@ -5,6 +5,7 @@
   input                        clk,
   input                        rst_n,
   input                        scan_en,
+  input                        bist_mode,
 
   // factor hand-off
   input                        in_bank,
@@ -432,10 +433,20 @@
     exponent <= fact_word[18:16];
 
   // Unused factor bits must be zero
+  // Once BIST has taken the factor banks, reads are dropped or return its patterns, so the
+  // check holds only until BIST starts and again after the next core reset.
   wire [63:32] fact_spare = fact_bank ? fact1_rdata[63:32] : fact0_rdata[63:32];
+  reg          bist_taken;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      bist_taken <= 1'b0;
+    else if (bist_mode)
+      bist_taken <= 1'b1;
+  end
 
   always @(posedge seq_clk) begin
-    if (op4_valid)
+    if (op4_valid && !bist_mode && !bist_taken)
       assert (fact_spare == 32'd0 && (!op4_scale || fact_word[31:19] == 13'd0));
   end
 
--- a/rtl/doa_sram_control.v
+++ b/rtl/doa_sram_control.v
@@ -68,6 +68,18 @@
     wire load_clk;
     wire capture_clk;
 
+    // RESET AT A CLK EDGE
+    // The flops that drive the macro's pins take the core reset only at a clk edge. An
+    // asynchronous clear would move A_MEN, A_ADDR or A_DIN inside the macro's setup window,
+    // which can corrupt a word that must survive the reset.
+    wire sync_rst_n;
+
+    doa_sync_noreset u_reset_sync (
+        .clk (clk),
+        .d   (rst_n),
+        .q   (sync_rst_n)
+    );
+
     // PORT SELECTION
     wire bist_in_range;
 
@@ -87,7 +99,7 @@
     // The control gate also clocks the macro, so it stays open for the whole switch
     // sequence and for the compare cycle behind the last BIST read.
     wire control_enable = req | bist_req | func_access | bist_access | read_tail |
-                          check_compare | ~port_settled;
+                          check_compare | ~port_settled | ~sync_rst_n;
     wire load_enable    = req | bist_req;
 
     doa_clock_gate u_control_gate (
@@ -113,8 +125,8 @@
 
     // A_BIST_EN SWITCH
     // The drain cycle leaves both ports idle before the flip and the hold cycle after it.
-    always @(posedge control_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge control_clk) begin
+        if (!sync_rst_n) begin
             port_state <= PORT_RUN;
             bist_en    <= 1'b0;
         end else begin
@@ -137,30 +149,30 @@
     assign bist_active = (port_state == PORT_RUN) & bist_en;
 
     // REQUEST REGISTERS
-    always @(posedge control_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    // Write, address and data load only with a request and need no reset, because both
+    // enables are low until the first request.
+    always @(posedge control_clk) begin
+        if (!sync_rst_n) begin
             func_access <= 1'b0;
             bist_access <= 1'b0;
-            read_tail   <= 1'b0;
         end else begin
             func_access <= func_accept;
             bist_access <= bist_accept;
-            read_tail   <= (func_access | bist_access) & ~write_q;
         end
     end
 
-    always @(posedge load_clk or negedge rst_n) begin
-        if (!rst_n) begin
-            write_q <= 1'b0;
-            addr_q  <= {ADDR_WIDTH{1'b0}};
-            wdata_q <= {DATA_WIDTH{1'b0}};
-            bit_q   <= 1'b0;
-        end else begin
-            write_q <= bist_en ? bist_we : we;
-            addr_q  <= bist_en ? bist_addr[ADDR_WIDTH-1:0] : addr;
-            wdata_q <= wdata;
-            bit_q   <= bist_bit;
-        end
+    always @(posedge control_clk or negedge rst_n) begin
+        if (!rst_n)
+            read_tail <= 1'b0;
+        else
+            read_tail <= (func_access | bist_access) & ~write_q;
+    end
+
+    always @(posedge load_clk) begin
+        write_q <= bist_en ? bist_we : we;
+        addr_q  <= bist_en ? bist_addr[ADDR_WIDTH-1:0] : addr;
+        wdata_q <= wdata;
+        bit_q   <= bist_bit;
     end
 
     // READ CAPTURE
@@ -232,4 +244,43 @@
         end
     end
 
+    // PIN TIMING CHECK
+    // The macro samples its pins at the clk edge, so they may change only there. A pin that
+    // moves while clk is low, or between a fall of the core reset and the next edge, fails.
+    localparam PIN_COUNT = 2 * ADDR_WIDTH + 2 * DATA_WIDTH + 5;
+
+    wire [PIN_COUNT-1:0] pins = {macro_men, macro_wen, macro_ren, macro_addr, macro_din, macro_bist_en,
+                                 macro_bist_men, macro_bist_wen, macro_bist_ren, macro_bist_addr,
+                                 macro_bist_din};
+
+    reg [PIN_COUNT-1:0] pins_low;
+    reg                 low_armed;
+    reg [PIN_COUNT-1:0] pins_at_reset;
+    reg                 reset_toggle;
+    reg                 reset_toggle_seen;
+
+    initial begin
+        low_armed         = 1'b0;
+        reset_toggle      = 1'b0;
+        reset_toggle_seen = 1'b0;
+    end
+
+    always @(negedge clk) begin
+        pins_low  <= pins;
+        low_armed <= rst_n;
+    end
+
+    always @(negedge rst_n) begin
+        pins_at_reset <= pins;
+        reset_toggle  <= ~reset_toggle;
+    end
+
+    always @(posedge clk) begin
+        if (low_armed)
+            assert (pins === pins_low);
+        if (reset_toggle != reset_toggle_seen)
+            assert (pins === pins_at_reset);
+        reset_toggle_seen <= reset_toggle;
+    end
+
 endmodule
--- a/rtl/kediri_doa.v
+++ b/rtl/kediri_doa.v
@@ -538,6 +538,7 @@
     ) u_scan (
         .clk          (clk),
         .rst_n        (core_rst_n),
+        .bist_mode    (bist_mode),
         .scan_en      (scan_en),
         .in_bank      (scan_in_bank),
         .in_full      (scan_in_full & ~bist_mode),
