--- a/rtl/doa_regs.v
+++ b/rtl/doa_regs.v
@@ -32,21 +32,25 @@
     output  [7:0] steer0_addr,
     output [47:0] steer0_wdata,
     input  [47:0] steer0_rdata,
+    input         steer0_dropped,
     output        steer1_req,
     output        steer1_we,
     output  [7:0] steer1_addr,
     output [47:0] steer1_wdata,
     input  [47:0] steer1_rdata,
+    input         steer1_dropped,
     output        steer2_req,
     output        steer2_we,
     output  [7:0] steer2_addr,
     output [47:0] steer2_wdata,
     input  [47:0] steer2_rdata,
+    input         steer2_dropped,
     output        steer3_req,
     output        steer3_we,
     output  [7:0] steer3_addr,
     output [47:0] steer3_wdata,
-    input  [47:0] steer3_rdata
+    input  [47:0] steer3_rdata,
+    input         steer3_dropped
 );
 
     // REGISTER MAP
@@ -290,6 +294,12 @@
         end
     end
 
+    // A steering bank drops a request that meets its switch to or from BIST, which the
+    // register file cannot see coming when it decodes the access. The access then ends with
+    // PSLVERR and has no effect, as a refused one: TABLE_ADDR keeps its value and a read
+    // returns zero.
+    wire steer_dropped = |(steer_req_q & {steer3_dropped, steer2_dropped, steer1_dropped, steer0_dropped});
+
     always @(posedge root_clk) begin
         steer_addr_q <= {table_addr_q[9:4], table_addr_q[1:0]};
         steer_wdata_q <= {req_wdata[23:0], table_lo_q};
@@ -329,7 +339,9 @@
         if (decode) begin
             ack_rdata_q <= (refuse | req_write) ? 32'd0 : read_value;
             ack_err_q <= refuse;
-        end else if (capture) begin
+        end else if (steer_dropped) begin
+            ack_err_q <= 1'b1;
+        end else if (capture & ~ack_err_q) begin
             ack_rdata_q <= {8'd0, read_high ? bank_word[47:24] : bank_word[23:0]};
         end
     end
@@ -384,7 +396,7 @@
 
     doa_clock_gate u_table_addr_gate (
         .clk         (root_clk),
-        .enable      (write_table_addr | ~sync_rst_n),
+        .enable      ((write_table_addr & ~steer_dropped) | ~sync_rst_n),
         .test_enable (scan_en),
         .gated_clk   (table_addr_clk)
     );
--- a/rtl/doa_sram_256x32.v
+++ b/rtl/doa_sram_256x32.v
@@ -49,6 +49,7 @@
         .addr            (addr),
         .wdata           (wdata),
         .rdata           (rdata),
+        .func_dropped    (),
         .bist_mode       (bist_mode),
         .bist_req        (bist_req),
         .bist_we         (bist_we),
--- a/rtl/doa_sram_256x48.v
+++ b/rtl/doa_sram_256x48.v
@@ -10,6 +10,7 @@
     input  wire [7:0]  addr,
     input  wire [47:0] wdata,
     output wire [47:0] rdata,
+    output wire        func_dropped,
 
     // BIST PORT
     input  wire        bist_mode,
@@ -49,6 +50,7 @@
         .addr            (addr),
         .wdata           (wdata),
         .rdata           (rdata),
+        .func_dropped    (func_dropped),
         .bist_mode       (bist_mode),
         .bist_req        (bist_req),
         .bist_we         (bist_we),
--- a/rtl/doa_sram_64x64.v
+++ b/rtl/doa_sram_64x64.v
@@ -49,6 +49,7 @@
         .addr            (addr),
         .wdata           (wdata),
         .rdata           (rdata),
+        .func_dropped    (),
         .bist_mode       (bist_mode),
         .bist_req        (bist_req),
         .bist_we         (bist_we),
--- a/rtl/doa_sram_control.v
+++ b/rtl/doa_sram_control.v
@@ -13,6 +13,7 @@
     input  wire [ADDR_WIDTH-1:0] addr,
     input  wire [DATA_WIDTH-1:0] wdata,
     output wire [DATA_WIDTH-1:0] rdata,
+    output wire                  func_dropped,
 
     // BIST PORT
     input  wire                  bist_mode,
@@ -95,6 +96,10 @@
     wire func_accept  = req & port_settled & ~bist_en;
     wire bist_accept  = bist_req & port_settled & bist_en & bist_in_range;
 
+    // A functional request that meets the port switch, or comes while BIST holds the port,
+    // makes no macro access. The requester sees this in its request cycle.
+    assign func_dropped = req & ~func_accept;
+
     // CLOCK GATES
     // The control gate also clocks the macro, so it stays open for the whole switch
     // sequence and for the compare cycle behind the last BIST read.
--- a/rtl/kediri_doa.v
+++ b/rtl/kediri_doa.v
@@ -114,6 +114,10 @@
     wire [47:0] steer1_rdata;
     wire [47:0] steer2_rdata;
     wire [47:0] steer3_rdata;
+    wire        steer0_dropped;
+    wire        steer1_dropped;
+    wire        steer2_dropped;
+    wire        steer3_dropped;
 
     doa_apb_bridge u_bridge (
         .pclk         (pclk),
@@ -174,21 +178,25 @@
         .steer0_addr   (regs_steer0_addr),
         .steer0_wdata  (regs_steer0_wdata),
         .steer0_rdata  (steer0_rdata),
+        .steer0_dropped (steer0_dropped),
         .steer1_req    (regs_steer1_req),
         .steer1_we     (regs_steer1_we),
         .steer1_addr   (regs_steer1_addr),
         .steer1_wdata  (regs_steer1_wdata),
         .steer1_rdata  (steer1_rdata),
+        .steer1_dropped (steer1_dropped),
         .steer2_req    (regs_steer2_req),
         .steer2_we     (regs_steer2_we),
         .steer2_addr   (regs_steer2_addr),
         .steer2_wdata  (regs_steer2_wdata),
         .steer2_rdata  (steer2_rdata),
+        .steer2_dropped (steer2_dropped),
         .steer3_req    (regs_steer3_req),
         .steer3_we     (regs_steer3_we),
         .steer3_addr   (regs_steer3_addr),
         .steer3_wdata  (regs_steer3_wdata),
-        .steer3_rdata  (steer3_rdata)
+        .steer3_rdata  (steer3_rdata),
+        .steer3_dropped (steer3_dropped)
     );
 
     // MEMORY BIST BUS
@@ -280,6 +288,7 @@
         .addr        (intake0_addr),
         .wdata       (intake0_wdata),
         .rdata       (intake0_rdata),
+        .func_dropped (),
         .bist_mode   (bist_mode),
         .bist_req    (bist_req),
         .bist_we     (bist_we),
@@ -299,6 +308,7 @@
         .addr        (intake1_addr),
         .wdata       (intake1_wdata),
         .rdata       (intake1_rdata),
+        .func_dropped (),
         .bist_mode   (bist_mode),
         .bist_req    (bist_req),
         .bist_we     (bist_we),
@@ -665,6 +675,7 @@
         .addr        (steer0_addr),
         .wdata       (regs_steer0_wdata),
         .rdata       (steer0_rdata),
+        .func_dropped (steer0_dropped),
         .bist_mode   (bist_mode),
         .bist_req    (bist_req),
         .bist_we     (bist_we),
@@ -684,6 +695,7 @@
         .addr        (steer1_addr),
         .wdata       (regs_steer1_wdata),
         .rdata       (steer1_rdata),
+        .func_dropped (steer1_dropped),
         .bist_mode   (bist_mode),
         .bist_req    (bist_req),
         .bist_we     (bist_we),
@@ -703,6 +715,7 @@
         .addr        (steer2_addr),
         .wdata       (regs_steer2_wdata),
         .rdata       (steer2_rdata),
+        .func_dropped (steer2_dropped),
         .bist_mode   (bist_mode),
         .bist_req    (bist_req),
         .bist_we     (bist_we),
@@ -722,6 +735,7 @@
         .addr        (steer3_addr),
         .wdata       (regs_steer3_wdata),
         .rdata       (steer3_rdata),
+        .func_dropped (steer3_dropped),
         .bist_mode   (bist_mode),
         .bist_req    (bist_req),
         .bist_we     (bist_we),
