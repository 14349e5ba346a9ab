--- a/rtl/doa_handoff.v
+++ b/rtl/doa_handoff.v
@@ -4,6 +4,7 @@
 ) (
     input  wire           clk,
     input  wire           rst_n,
+    input  wire           scan_en,
 
     // WRITER
     output wire           wr_bank,
@@ -54,16 +55,35 @@
     end
 
     // TAGS
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    wire tag0_clk;
+    wire tag1_clk;
+
+    doa_clock_gate u_tag0_gate (
+        .clk         (clk),
+        .enable      (set0),
+        .test_enable (scan_en),
+        .gated_clk   (tag0_clk)
+    );
+
+    doa_clock_gate u_tag1_gate (
+        .clk         (clk),
+        .enable      (set1),
+        .test_enable (scan_en),
+        .gated_clk   (tag1_clk)
+    );
+
+    always @(posedge tag0_clk or negedge rst_n) begin
+        if (!rst_n)
             tag0 <= {TAG{1'b0}};
+        else
+            tag0 <= wr_tag;
+    end
+
+    always @(posedge tag1_clk or negedge rst_n) begin
+        if (!rst_n)
             tag1 <= {TAG{1'b0}};
-        end else begin
-            if (set0)
-                tag0 <= wr_tag;
-            if (set1)
-                tag1 <= wr_tag;
-        end
+        else
+            tag1 <= wr_tag;
     end
 
     assign wr_bank = wr_pointer;
--- a/rtl/doa_intake.v
+++ b/rtl/doa_intake.v
@@ -1,6 +1,7 @@
 // Snapshot intake with framing, sequence numbers and a 16-detection queue in two SRAM banks.
 module doa_intake (
     input  wire        clk,
+    input  wire        wake_clk,
     input  wire        rst_n,
     input  wire        scan_en,
     input  wire        run,
@@ -36,7 +37,8 @@
     input  wire [47:0] ram1_rdata,
 
     output wire        framing_error,
-    output wire        idle
+    output wire        idle,
+    output wire        wake_seen
 );
 
     // FREE-RUNNING STATE
@@ -81,15 +83,21 @@
     // gate stays open for one more edge to retire the write request and the tag load.
     // The gate is held open in reset so that gated flops also take their reset in a
     // simulator that sees no reset edge at time zero. snap_ready uses a copy that resets low.
+    // The wake flop is clocked ahead of the trunk gate, which it opens.
     wire next_enable = (wake & can_accept) | accept;
 
+    always @(posedge wake_clk or negedge rst_n) begin
+        if (!rst_n)
+            wake <= 1'b0;
+        else
+            wake <= snap_valid;
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            wake        <= 1'b0;
             root_enable <= 1'b1;
             gate_open   <= 1'b0;
         end else begin
-            wake        <= snap_valid;
             root_enable <= next_enable;
             gate_open   <= next_enable;
         end
@@ -242,5 +250,6 @@
     // STATUS
     assign framing_error = frame_error;
     assign idle          = ~frame_active & ~write_request & ~frame_done & ~(|slot_full) & ~(|tag_load);
+    assign wake_seen     = wake;
 
 endmodule
--- a/rtl/doa_mbist.v
+++ b/rtl/doa_mbist.v
@@ -17,7 +17,8 @@
     // RESULT
     output reg         mbist_done,
     output reg         mbist_fail,
-    output reg  [11:0] fail_map
+    output reg  [11:0] fail_map,
+    output wire        busy
 );
 
     localparam TEST_IDLE  = 2'd0;
@@ -37,6 +38,8 @@
     wire running = (test_state == TEST_RUN) | (test_state == TEST_DRAIN);
     wire test_clk;
 
+    assign busy = running;
+
     // ROOT GATE
     doa_clock_gate u_root_gate (
         .clk         (clk),
--- a/rtl/doa_regs.v
+++ b/rtl/doa_regs.v
@@ -3,6 +3,7 @@
     parameter NUM_LANES = 4
 ) (
     input         clk,
+    input         wake_clk,
     input         rst_n,
     input         scan_en,
     input         req,
@@ -16,6 +17,7 @@
     input         relink_ack,
     input         flush_done,
     output        flush_ack,
+    output        handshake_active,
     output        run,
     output [23:0] loading,
     output [31:0] threshold,
@@ -72,7 +74,7 @@
     wire req_seen;
 
     doa_sync u_req_sync (
-        .clk   (clk),
+        .clk   (wake_clk),
         .rst_n (rst_n),
         .d     (req),
         .q     (req_seen)
@@ -92,7 +94,7 @@
     reg ack_q;
 
     doa_sync u_relink_ack_sync (
-        .clk   (clk),
+        .clk   (wake_clk),
         .rst_n (rst_n),
         .d     (~relink_ack),
         .q     (relink_ack_low)
@@ -100,7 +102,7 @@
 
     wire relink_ack_seen = ~relink_ack_low;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge wake_clk or negedge rst_n) begin
         if (!rst_n) begin
             relink_q <= 1'b0;
             armed <= 1'b0;
@@ -120,13 +122,13 @@
     reg flush_ack_q;
 
     doa_sync u_flush_sync (
-        .clk   (clk),
+        .clk   (wake_clk),
         .rst_n (rst_n),
         .d     (~flush_done),
         .q     (flush_asked)
     );
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge wake_clk or negedge rst_n) begin
         if (!rst_n) begin
             flush_ack_q <= 1'b0;
         end else if (!flush_asked) begin
@@ -142,7 +144,7 @@
     reg dropped;
     wire last;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge wake_clk or negedge rst_n) begin
         if (!rst_n) begin
             busy <= 1'b0;
             ack_q <= 1'b0;
@@ -165,11 +167,17 @@
     wire sync_rst_n;
 
     doa_sync_noreset u_reset_sync (
-        .clk (clk),
+        .clk (wake_clk),
         .d   (rst_n),
         .q   (sync_rst_n)
     );
 
+    // TRUNK WAKE
+    // The handshake flops run ahead of the trunk gate and hold it open until the handshake
+    // is at rest again, and through the clk-edge reset. An armed register file rests with
+    // all of them low.
+    assign handshake_active = req_seen | busy | ack_q | ~armed | flush_asked | flush_ack_q | ~sync_rst_n;
+
     // ROOT GATE
     wire root_clk;
 
--- a/rtl/doa_scan.v
+++ b/rtl/doa_scan.v
@@ -136,35 +136,24 @@
   reg        tag_saturated;
 
   wire run_end = (period == LAST_PERIOD) & (slot == LAST_SLOT);
+  wire period_end = (state == STATE_RUN) & (slot == PERIOD - 1);
 
   always @(posedge seq_clk or negedge rst_n) begin
     if (!rst_n) begin
       state       <= STATE_IDLE;
       slot        <= 7'd0;
-      period      <= 7'd0;
-      pair_theta  <= 10'd0;
       drain_count <= 5'd0;
-      fact_bank   <= 1'b0;
-      spec_bank   <= 1'b0;
-      tag         <= 18'd0;
-      tag_saturated <= 1'b0;
     end else begin
       case (state)
         STATE_IDLE: begin
-          fact_bank <= in_bank;
-          spec_bank <= out_bank;
-          tag       <= in_tag[17:0];
-          tag_saturated <= in_tag[18];
-          state     <= STATE_RUN;
+          state <= STATE_RUN;
         end
         STATE_RUN: begin
           if (run_end) begin
             state <= STATE_DRAIN;
           end
           if (slot == PERIOD - 1) begin
-            slot       <= 7'd0;
-            period     <= period + 7'd1;
-            pair_theta <= pair_theta + PAIR_THETA;
+            slot <= 7'd0;
           end else begin
             slot <= slot + 7'd1;
           end
@@ -173,8 +162,6 @@
           if (finish) begin
             state       <= STATE_IDLE;
             slot        <= 7'd0;
-            period      <= 7'd0;
-            pair_theta  <= 10'd0;
             drain_count <= 5'd0;
           end else begin
             drain_count <= drain_count + 5'd1;
@@ -184,6 +171,53 @@
     end
   end
 
+  // DETECTION SETTINGS
+  wire settings_clk;
+
+  doa_clock_gate u_settings_gate (
+    .clk         (seq_clk),
+    .enable      (state == STATE_IDLE),
+    .test_enable (scan_en),
+    .gated_clk   (settings_clk)
+  );
+
+  always @(posedge settings_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fact_bank     <= 1'b0;
+      spec_bank     <= 1'b0;
+      tag           <= 18'd0;
+      tag_saturated <= 1'b0;
+    end else begin
+      fact_bank     <= in_bank;
+      spec_bank     <= out_bank;
+      tag           <= in_tag[17:0];
+      tag_saturated <= in_tag[18];
+    end
+  end
+
+  // PERIOD COUNTERS
+  wire period_clk;
+
+  doa_clock_gate u_period_gate (
+    .clk         (seq_clk),
+    .enable      (period_end | finish),
+    .test_enable (scan_en),
+    .gated_clk   (period_clk)
+  );
+
+  always @(posedge period_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      period     <= 7'd0;
+      pair_theta <= 10'd0;
+    end else if (finish) begin
+      period     <= 7'd0;
+      pair_theta <= 10'd0;
+    end else begin
+      period     <= period + 7'd1;
+      pair_theta <= pair_theta + PAIR_THETA;
+    end
+  end
+
   // OPERATION TABLE
   // Entry: valid, pair delay, kind, angle, row, column; issue is five cycles after lookup.
   reg [9:0] op_entry;
@@ -461,13 +495,6 @@
 
   wire [1:0] next_result_index = result_start ? {late_angle[3], late_parity[3]} : result_index;
 
-  always @(posedge seq_clk or negedge rst_n) begin
-    if (!rst_n)
-      result_index <= 2'd0;
-    else
-      result_index <= next_result_index;
-  end
-
   wire [75:0] control = {
     next_result_index,                             // 75:74 result select
     late_scale[1] & late_first_row[1],             // 73    first square of an angle
@@ -520,6 +547,26 @@
 
   wire result_last = (result_lane == LAST_LANE);
 
+  // ANGLE COUNTER
+  wire angle_clk;
+
+  doa_clock_gate u_angle_gate (
+    .clk         (seq_clk),
+    .enable      (result_start | finish),
+    .test_enable (scan_en),
+    .gated_clk   (angle_clk)
+  );
+
+  always @(posedge angle_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      angle_theta  <= 10'd0;
+      result_index <= 2'd0;
+    end else begin
+      angle_theta  <= finish ? 10'd0 : angle_theta + LANE_THETA;
+      result_index <= next_result_index;
+    end
+  end
+
   reg [35:0] lane_word;
   integer r;
 
@@ -535,7 +582,6 @@
       result_busy  <= 1'b0;
       result_lane  <= 3'd0;
       result_theta <= 10'd0;
-      angle_theta  <= 10'd0;
       word_valid   <= 1'b0;
       word_theta   <= 8'd0;
       word_result  <= 36'd0;
@@ -544,15 +590,11 @@
         result_busy  <= 1'b1;
         result_lane  <= 3'd0;
         result_theta <= angle_theta;
-        angle_theta  <= angle_theta + LANE_THETA;
       end else if (result_busy) begin
         result_busy  <= ~result_last;
         result_lane  <= result_lane + 3'd1;
         result_theta <= result_theta + 10'd1;
       end
-      if (finish) begin
-        angle_theta <= 10'd0;
-      end
       word_valid  <= result_busy & (result_theta < 10'd256);
       word_theta  <= result_theta[7:0];
       word_result <= lane_word;
--- a/rtl/doa_sram_256x32.v
+++ b/rtl/doa_sram_256x32.v
@@ -19,7 +19,8 @@
     input  wire        bist_bit,
     input  wire        bist_check,
     output wire        bist_active,
-    output wire        bist_fail
+    output wire        bist_fail,
+    output wire        busy
 );
 
     wire        macro_clk;
@@ -57,6 +58,7 @@
         .bist_check      (bist_check),
         .bist_active     (bist_active),
         .bist_fail       (bist_fail),
+        .busy            (busy),
         .macro_clk       (macro_clk),
         .macro_men       (macro_men),
         .macro_wen       (macro_wen),
--- a/rtl/doa_sram_256x48.v
+++ b/rtl/doa_sram_256x48.v
@@ -19,7 +19,8 @@
     input  wire        bist_bit,
     input  wire        bist_check,
     output wire        bist_active,
-    output wire        bist_fail
+    output wire        bist_fail,
+    output wire        busy
 );
 
     wire        macro_clk;
@@ -57,6 +58,7 @@
         .bist_check      (bist_check),
         .bist_active     (bist_active),
         .bist_fail       (bist_fail),
+        .busy            (busy),
         .macro_clk       (macro_clk),
         .macro_men       (macro_men),
         .macro_wen       (macro_wen),
--- a/rtl/doa_sram_64x64.v
+++ b/rtl/doa_sram_64x64.v
@@ -19,7 +19,8 @@
     input  wire        bist_bit,
     input  wire        bist_check,
     output wire        bist_active,
-    output wire        bist_fail
+    output wire        bist_fail,
+    output wire        busy
 );
 
     wire        macro_clk;
@@ -57,6 +58,7 @@
         .bist_check      (bist_check),
         .bist_active     (bist_active),
         .bist_fail       (bist_fail),
+        .busy            (busy),
         .macro_clk       (macro_clk),
         .macro_men       (macro_men),
         .macro_wen       (macro_wen),
--- a/rtl/doa_sram_control.v
+++ b/rtl/doa_sram_control.v
@@ -23,6 +23,7 @@
     input  wire                  bist_check,
     output wire                  bist_active,
     output wire                  bist_fail,
+    output wire                  busy,
 
     // MACRO PINS
     output wire                  macro_clk,
@@ -98,10 +99,12 @@
     // CLOCK GATES
     // The control gate also clocks the macro, so it stays open for the whole switch
     // sequence and for the compare cycle behind the last BIST read.
-    wire control_enable = req | bist_req | func_access | bist_access | read_tail |
-                          check_compare | ~port_settled | ~sync_rst_n;
+    wire control_enable = req | bist_req | busy;
     wire load_enable    = req | bist_req;
 
+    // An access, read tail, compare, port switch or reset in progress keeps the trunk gate open.
+    assign busy = func_access | bist_access | read_tail | check_compare | ~port_settled | ~sync_rst_n;
+
     doa_clock_gate u_control_gate (
         .clk         (clk),
         .enable      (control_enable),
--- a/rtl/kediri_doa.v
+++ b/rtl/kediri_doa.v
@@ -69,6 +69,26 @@
         .q     (bist_mode)
     );
 
+    // IDLE TRUNK GATE
+    // Every root gate and the ungated branch hang below this gate. The wake flops, the two
+    // synchronizers above and the register file's handshake flops run on clk ahead of it
+    // and open it directly. The engine's own activity reaches it through the awake flop.
+    wire        trunk_clk;
+    wire        snap_wake;
+    wire        handshake_active;
+    wire        bist_busy;
+    wire [11:0] sram_busy;
+    reg         awake;
+
+    wire wake_now = snap_wake | bist_mode | ~core_rst_n | handshake_active;
+
+    doa_clock_gate u_trunk_gate (
+        .clk         (clk),
+        .enable      (wake_now | awake),
+        .test_enable (scan_en),
+        .gated_clk   (trunk_clk)
+    );
+
     // Chains are stitched in the layout, which rewires these outputs.
     assign scan_out = 8'b0;
 
@@ -144,7 +164,8 @@
     doa_regs #(
         .NUM_LANES (NUM_LANES)
     ) u_regs (
-        .clk           (clk),
+        .clk           (trunk_clk),
+        .wake_clk      (clk),
         .rst_n         (core_rst_n),
         .scan_en       (scan_en),
         .req           (bus_req),
@@ -158,6 +179,7 @@
         .relink_ack    (bus_relink_ack),
         .flush_done    (bus_flush_done),
         .flush_ack     (bus_flush_ack),
+        .handshake_active (handshake_active),
         .run           (run),
         .loading       (loading),
         .threshold     (threshold),
@@ -201,7 +223,7 @@
     wire [11:0] bist_fail;
 
     doa_mbist u_mbist (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .bist_mode   (bist_mode),
@@ -214,7 +236,8 @@
         .bist_fail   (bist_fail),
         .mbist_done  (mbist_done),
         .mbist_fail  (mbist_fail),
-        .fail_map    (bist_fail_map)
+        .fail_map    (bist_fail_map),
+        .busy        (bist_busy)
     );
 
     // INTAKE
@@ -241,7 +264,8 @@
     wire [47:0] intake1_rdata;
 
     doa_intake u_intake (
-        .clk           (clk),
+        .clk           (trunk_clk),
+        .wake_clk      (clk),
         .rst_n         (core_rst_n),
         .scan_en       (scan_en),
         .run           (run),
@@ -268,11 +292,12 @@
         .ram1_wdata    (intake1_wdata),
         .ram1_rdata    (intake1_rdata),
         .framing_error (framing_error),
-        .idle          (intake_idle)
+        .idle          (intake_idle),
+        .wake_seen     (snap_wake)
     );
 
     doa_sram_256x48 u_intake_ram0 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (intake0_req),
@@ -287,11 +312,12 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[0]),
-        .bist_fail   (bist_fail[0])
+        .bist_fail   (bist_fail[0]),
+        .busy        (sram_busy[0])
     );
 
     doa_sram_256x48 u_intake_ram1 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (intake1_req),
@@ -306,7 +332,8 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[1]),
-        .bist_fail   (bist_fail[1])
+        .bist_fail   (bist_fail[1]),
+        .busy        (sram_busy[1])
     );
 
     // COVARIANCE
@@ -328,7 +355,7 @@
     wire [63:0] cov1_rdata;
 
     doa_cov u_cov (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .loading     (loading),
@@ -363,8 +390,9 @@
     wire        cov_flags_busy;
 
     doa_handoff u_cov_flags (
-        .clk     (clk),
+        .clk     (trunk_clk),
         .rst_n   (core_rst_n),
+        .scan_en (scan_en),
         .wr_bank (cov_out_bank),
         .wr_free (cov_out_free),
         .wr_done (cov_out_done),
@@ -400,7 +428,7 @@
     wire [63:0] fact1_rdata;
 
     doa_chol u_chol (
-        .clk           (clk),
+        .clk           (trunk_clk),
         .rst_n         (core_rst_n),
         .scan_en       (scan_en),
         .in_bank       (chol_in_bank),
@@ -441,7 +469,7 @@
     wire [5:0]  cov1_addr  = (cov_unit1_addr & {6{cov_unit1_req}}) | (chol_cov1_addr & {6{chol_cov1_req}});
 
     doa_sram_64x64 u_cov_ram0 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (cov0_req),
@@ -456,11 +484,12 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[2]),
-        .bist_fail   (bist_fail[2])
+        .bist_fail   (bist_fail[2]),
+        .busy        (sram_busy[2])
     );
 
     doa_sram_64x64 u_cov_ram1 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (cov1_req),
@@ -475,7 +504,8 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[3]),
-        .bist_fail   (bist_fail[3])
+        .bist_fail   (bist_fail[3]),
+        .busy        (sram_busy[3])
     );
 
     wire        scan_in_bank;
@@ -485,8 +515,9 @@
     wire        factor_flags_busy;
 
     doa_handoff u_factor_flags (
-        .clk     (clk),
+        .clk     (trunk_clk),
         .rst_n   (core_rst_n),
+        .scan_en (scan_en),
         .wr_bank (chol_out_bank),
         .wr_free (chol_out_free),
         .wr_done (chol_out_done),
@@ -536,7 +567,7 @@
     doa_scan #(
         .NUM_LANES (NUM_LANES)
     ) u_scan (
-        .clk          (clk),
+        .clk          (trunk_clk),
         .rst_n        (core_rst_n),
         .bist_mode    (bist_mode),
         .scan_en      (scan_en),
@@ -588,7 +619,7 @@
             doa_lane #(
                 .LANE (lane)
             ) u_lane (
-                .clk           (clk),
+                .clk           (trunk_clk),
                 .rst_n         (core_rst_n),
                 .scan_en       (scan_en),
                 .lane_enable   (lane_enable[lane]),
@@ -607,7 +638,7 @@
     wire [5:0]  fact1_addr  = (chol_fact1_addr & {6{chol_fact1_req}}) | (scan_fact1_addr & {6{scan_fact1_req}});
 
     doa_sram_64x64 u_factor_ram0 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (fact0_req),
@@ -622,11 +653,12 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[4]),
-        .bist_fail   (bist_fail[4])
+        .bist_fail   (bist_fail[4]),
+        .busy        (sram_busy[4])
     );
 
     doa_sram_64x64 u_factor_ram1 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (fact1_req),
@@ -641,7 +673,8 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[5]),
-        .bist_fail   (bist_fail[5])
+        .bist_fail   (bist_fail[5]),
+        .busy        (sram_busy[5])
     );
 
     // STEERING TABLES
@@ -657,7 +690,7 @@
     wire [7:0]  steer3_addr  = (scan_steer3_addr & {8{scan_steer3_req}}) | (regs_steer3_addr & {8{regs_steer3_req}});
 
     doa_sram_256x48 u_steer_ram0 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (steer0_req),
@@ -672,11 +705,12 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[6]),
-        .bist_fail   (bist_fail[6])
+        .bist_fail   (bist_fail[6]),
+        .busy        (sram_busy[6])
     );
 
     doa_sram_256x48 u_steer_ram1 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (steer1_req),
@@ -691,11 +725,12 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[7]),
-        .bist_fail   (bist_fail[7])
+        .bist_fail   (bist_fail[7]),
+        .busy        (sram_busy[7])
     );
 
     doa_sram_256x48 u_steer_ram2 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (steer2_req),
@@ -710,11 +745,12 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[8]),
-        .bist_fail   (bist_fail[8])
+        .bist_fail   (bist_fail[8]),
+        .busy        (sram_busy[8])
     );
 
     doa_sram_256x48 u_steer_ram3 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (steer3_req),
@@ -729,7 +765,8 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[9]),
-        .bist_fail   (bist_fail[9])
+        .bist_fail   (bist_fail[9]),
+        .busy        (sram_busy[9])
     );
 
     // SPECTRUM
@@ -740,8 +777,9 @@
     wire        spectrum_flags_busy;
 
     doa_handoff u_spectrum_flags (
-        .clk     (clk),
+        .clk     (trunk_clk),
         .rst_n   (core_rst_n),
+        .scan_en (scan_en),
         .wr_bank (scan_out_bank),
         .wr_free (scan_out_free),
         .wr_done (scan_out_done),
@@ -771,7 +809,7 @@
     wire [7:0]  spec1_addr  = (scan_spec1_addr & {8{scan_spec1_req}}) | (peak_spec1_addr & {8{peak_spec1_req}});
 
     doa_sram_256x32 u_spectrum_ram0 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (spec0_req),
@@ -786,11 +824,12 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[10]),
-        .bist_fail   (bist_fail[10])
+        .bist_fail   (bist_fail[10]),
+        .busy        (sram_busy[10])
     );
 
     doa_sram_256x32 u_spectrum_ram1 (
-        .clk         (clk),
+        .clk         (trunk_clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .req         (spec1_req),
@@ -805,12 +844,13 @@
         .bist_bit    (bist_bit),
         .bist_check  (bist_check),
         .bist_active (bist_active[11]),
-        .bist_fail   (bist_fail[11])
+        .bist_fail   (bist_fail[11]),
+        .busy        (sram_busy[11])
     );
 
     // PEAK SEARCH
     doa_peak u_peak (
-        .clk        (clk),
+        .clk        (trunk_clk),
         .rst_n      (core_rst_n),
         .scan_en    (scan_en),
         .threshold  (threshold),
@@ -841,4 +881,14 @@
                        & ~factor_flags_busy
                        & ~spectrum_flags_busy;
 
+    // The awake flop also holds the trunk gate open for one edge after the last wake term
+    // falls, because the root enables follow their terms by a cycle and must be low before
+    // the trunk stops.
+    always @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n)
+            awake <= 1'b1;
+        else
+            awake <= wake_now | ~engine_idle | bist_busy | (|sram_busy);
+    end
+
 endmodule
