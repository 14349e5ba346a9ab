--- a/rtl/doa_apb_bridge.v
+++ b/rtl/doa_apb_bridge.v
@@ -18,7 +18,11 @@
     input         ack,
     input  [31:0] ack_rdata,
     input         ack_err,
-    input         clk_in_reset
+    input         clk_in_reset,
+    input         relink_req,
+    output        relink_ack,
+    output        flush_done,
+    input         flush_ack
 );
 
     // ACKNOWLEDGE SYNCHRONIZER
@@ -31,30 +35,64 @@
         .q     (ack_seen)
     );
 
-    // SETTLING AFTER RESETS
-    // The acknowledge synchronizer reads 0 for two cycles after presetn, whatever the clk side
-    // holds, so nothing is answered until it has been refilled (settle reaches 2). A request
-    // starts only at 7, which is also reached five cycles after clk_in_reset falls. The clk side
-    // refuses any request it sees within 15 of its cycles after its reset, and the wait keeps
-    // an access begun after the reset out of that window.
-    reg [2:0] settle;
+    // RELINK AFTER A CORE RESET
+    // The register file raises relink_req after each of its resets and serves nothing until it
+    // is answered. The answer is given only with no request in flight. It may rest on a
+    // relink_req sampled before a later short reset, so a transfer on the bus when the answer
+    // rises may be older than that reset and ends with PSLVERR. One that begins after the
+    // answer waits for the relink to finish.
+    wire relink_seen;
+    reg relink_ack_q;
+    reg req_q;
+    reg stale_q;
+
+    doa_sync u_relink_sync (
+        .clk   (pclk),
+        .rst_n (presetn),
+        .d     (relink_req),
+        .q     (relink_seen)
+    );
+
+    wire answer = relink_seen & ~relink_ack_q & ~req_q & ~ack_seen;
+
+    always @(posedge pclk or negedge presetn) begin
+        if (!presetn) begin
+            relink_ack_q <= 1'b0;
+        end else if (!relink_seen) begin
+            relink_ack_q <= 1'b0;
+        end else if (answer) begin
+            relink_ack_q <= 1'b1;
+        end
+    end
+
+    wire relinking = relink_seen | relink_ack_q;
 
-    wire flushed = (settle >= 3'd2);
-    wire settled = (settle == 3'd7);
+    // FLUSH AFTER AN APB RESET
+    // The register file may still be working with the held address and data of the access
+    // that presetn abandoned. flush_done stays low from presetn until the register file
+    // answers that it is idle, and no request starts before that answer has fallen again.
+    wire flush_ack_seen;
+    reg flush_done_q;
+
+    doa_sync u_flush_ack_sync (
+        .clk   (pclk),
+        .rst_n (presetn),
+        .d     (flush_ack),
+        .q     (flush_ack_seen)
+    );
 
     always @(posedge pclk or negedge presetn) begin
         if (!presetn) begin
-            settle <= 3'd0;
-        end else if (flushed && clk_in_reset) begin
-            settle <= 3'd2;
-        end else if (!settled) begin
-            settle <= settle + 3'd1;
+            flush_done_q <= 1'b0;
+        end else if (flush_ack_seen) begin
+            flush_done_q <= 1'b1;
         end
     end
 
+    wire flushed = flush_done_q & ~flush_ack_seen;
+
     // CLOCK GATE
     reg hold_enable;
-    reg req_q;
     wire hold_clk;
 
     always @(posedge pclk or negedge presetn) begin
@@ -76,14 +114,24 @@
     // A transfer is taken up in its first cycle with the gate open and the handshake closed,
     // which is the first access cycle after an idle bus and the setup cycle of a back-to-back
     // transfer. A request still waiting when the clk side is seen in reset is given up with
-    // PSLVERR, so a clk domain held in reset never stalls the bus.
+    // PSLVERR, so a clk domain held in reset never stalls the bus. After presetn a transfer
+    // waits for the flush.
     reg pready_q;
     reg pslverr_q;
     reg [31:0] prdata_q;
 
-    wire free = hold_enable & flushed & ~req_q & ~pready_q;
-    wire reject = psel & free & clk_in_reset;
-    wire start = psel & free & settled & ~clk_in_reset & ~ack_seen;
+    wire free = hold_enable & ~req_q & ~pready_q;
+    wire stale = stale_q | answer;
+    wire reject = psel & free & (clk_in_reset | stale);
+    wire start = psel & free & flushed & ~clk_in_reset & ~relinking & ~stale_q & ~ack_seen;
+
+    always @(posedge pclk or negedge presetn) begin
+        if (!presetn) begin
+            stale_q <= 1'b0;
+        end else begin
+            stale_q <= psel & ~pready_q & stale;
+        end
+    end
     wire finish = req_q & ack_seen;
     wire abandon = req_q & ~ack_seen & clk_in_reset;
 
@@ -146,5 +194,7 @@
     assign req_write = write_q;
     assign req_addr = addr_q;
     assign req_wdata = wdata_q;
+    assign relink_ack = relink_ack_q;
+    assign flush_done = flush_done_q;
 
 endmodule
--- a/rtl/doa_regs.v
+++ b/rtl/doa_regs.v
@@ -12,6 +12,10 @@
     output        ack,
     output [31:0] ack_rdata,
     output        ack_err,
+    output        relink_req,
+    input         relink_ack,
+    input         flush_done,
+    output        flush_ack,
     output        run,
     output [23:0] loading,
     output [31:0] threshold,
@@ -74,28 +78,66 @@
         .q     (req_seen)
     );
 
-    // ARMING AFTER RESET
-    // A request is served only once the synchronized request has read low for 15 cycles since
-    // rst_n. The window covers the two stale cycles of the synchronizer and the late start of
-    // a transfer that was waiting in the bridge, up to three pclk cycles after the reset began,
-    // so a transfer begun before the reset is refused.
-    reg [3:0] arm_count;
+    // RELINK AFTER RESET
+    // After rst_n no request is served until the bridge has answered relink_req. The request
+    // rises only once the answer reads low in a sample taken after the reset, because an
+    // answer from an earlier handshake may still be on its way. The answer is synchronized
+    // inverted, so that it reads high until the first such sample. A request that reaches
+    // the register file before the relink is refused.
+    wire relink_ack_low;
+    reg relink_q;
+    reg armed;
+    reg busy;
+    reg ack_q;
+
+    doa_sync u_relink_ack_sync (
+        .clk   (clk),
+        .rst_n (rst_n),
+        .d     (~relink_ack),
+        .q     (relink_ack_low)
+    );
+
+    wire relink_ack_seen = ~relink_ack_low;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            relink_q <= 1'b0;
+            armed <= 1'b0;
+        end else if (!armed && !relink_q) begin
+            relink_q <= ~relink_ack_seen;
+        end else if (relink_q && relink_ack_seen && !req_seen && !busy && !ack_q) begin
+            relink_q <= 1'b0;
+            armed <= 1'b1;
+        end
+    end
 
-    wire armed = (arm_count == 4'd15);
+    // FLUSH AFTER AN APB RESET
+    // While the bridge asks for a flush, no new request is taken. The answer rises once the
+    // access in progress has ended, so the bridge keeps the held address and data until then.
+    // The request is synchronized inverted, so that a reset here alone never reads as one.
+    wire flush_asked;
+    reg flush_ack_q;
+
+    doa_sync u_flush_sync (
+        .clk   (clk),
+        .rst_n (rst_n),
+        .d     (~flush_done),
+        .q     (flush_asked)
+    );
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            arm_count <= 4'd0;
-        end else if (!armed && !req_seen) begin
-            arm_count <= arm_count + 4'd1;
+            flush_ack_q <= 1'b0;
+        end else if (!flush_asked) begin
+            flush_ack_q <= 1'b0;
+        end else if (!busy && !ack_q) begin
+            flush_ack_q <= 1'b1;
         end
     end
 
     // HANDSHAKE
     // A request that falls before its access ends has been abandoned by the bridge. The access
     // still runs to its end but raises no acknowledge.
-    reg busy;
-    reg ack_q;
     reg dropped;
     wire last;
 
@@ -105,7 +147,7 @@
             ack_q <= 1'b0;
             dropped <= 1'b0;
         end else if (!busy) begin
-            busy <= req_seen & ~ack_q;
+            busy <= req_seen & ~ack_q & ~flush_asked & ~flush_ack_q;
             ack_q <= ack_q & req_seen;
             dropped <= 1'b0;
         end else begin
@@ -250,6 +292,8 @@
     end
 
     // RESPONSE
+    // The error flag resets to 1, so a response that a core reset cuts short reads as
+    // PSLVERR in the bridge and never as an OKAY with cleared data.
     reg [31:0] ack_rdata_q;
     reg ack_err_q;
     reg [47:0] bank_word;
@@ -266,7 +310,7 @@
     always @(posedge root_clk or negedge rst_n) begin
         if (!rst_n) begin
             ack_rdata_q <= 32'd0;
-            ack_err_q <= 1'b0;
+            ack_err_q <= 1'b1;
         end else if (decode) begin
             ack_rdata_q <= (refuse | req_write) ? 32'd0 : read_value;
             ack_err_q <= refuse;
@@ -376,6 +420,8 @@
     assign ack = ack_q;
     assign ack_rdata = ack_rdata_q;
     assign ack_err = ack_err_q;
+    assign relink_req = relink_q;
+    assign flush_ack = flush_ack_q;
     assign run = run_q;
     assign loading = loading_q;
     assign threshold = threshold_q;
--- a/rtl/kediri_doa.v
+++ b/rtl/kediri_doa.v
@@ -80,6 +80,10 @@
     wire        bus_ack;
     wire [31:0] bus_rdata;
     wire        bus_err;
+    wire        bus_relink_req;
+    wire        bus_relink_ack;
+    wire        bus_flush_done;
+    wire        bus_flush_ack;
 
     wire        run;
     wire [23:0] loading;
@@ -130,7 +134,11 @@
         .ack          (bus_ack),
         .ack_rdata    (bus_rdata),
         .ack_err      (bus_err),
-        .clk_in_reset (clk_in_reset)
+        .clk_in_reset (clk_in_reset),
+        .relink_req   (bus_relink_req),
+        .relink_ack   (bus_relink_ack),
+        .flush_done   (bus_flush_done),
+        .flush_ack    (bus_flush_ack)
     );
 
     doa_regs #(
@@ -146,6 +154,10 @@
         .ack           (bus_ack),
         .ack_rdata     (bus_rdata),
         .ack_err       (bus_err),
+        .relink_req    (bus_relink_req),
+        .relink_ack    (bus_relink_ack),
+        .flush_done    (bus_flush_done),
+        .flush_ack     (bus_flush_ack),
         .run           (run),
         .loading       (loading),
         .threshold     (threshold),
