`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_NS        = 7.272;
  localparam real PCLK_NS       = 20.0;
  localparam int  RESET_CYCLES  = 8;      // of pclk, the slower clock
  localparam int  AFTER_CYCLES  = 400;    // of clk, after both resets are released
  localparam int  SHOWN         = 10;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  wire         snap_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         res_last;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [7:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  kediri_doa dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .snap_valid (1'b0),
    .snap_ready (snap_ready),
    .snap_data  (48'h0),
    .snap_last  (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .res_last   (res_last),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'h0),
    .pwdata     (32'h0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out),
    .mbist_mode (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // CLOCKS
  // The APB clock starts at an odd offset, so its edges fall between those of clk.
  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  wire [15:0] control = {snap_ready, res_valid, res_last, pready, pslverr, mbist_done, mbist_fail, 1'b0, scan_out};

  function automatic logic [15:0] unknown_bits(input logic [15:0] value);
    for (int i = 0; i < 16; i++)
      unknown_bits[i] = $isunknown(value[i]);
  endfunction

  function automatic string names(input logic [15:0] mask);
    string labels [7] = '{"snap_ready", "res_valid", "res_last", "pready", "pslverr", "mbist_done", "mbist_fail"};
    string text = "";
    for (int i = 0; i < 7; i++)
      if (mask[15 - i])
        text = {text, (text == "") ? "" : " ", labels[i]};
    for (int i = 0; i < 8; i++)
      if (mask[i])
        text = {text, (text == "") ? "" : " ", $sformatf("scan_out[%0d]", i)};
    return text;
  endfunction

  // SAMPLING
  // Both clocks' falling edges are sampling points once checking starts.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  real first_ns = -1.0;
  logic [15:0] ever_unknown = 16'h0;

  task automatic sample();
    if (!checking)
      return;
    samples++;
    if ($isunknown(control)) begin
      unknown++;
      ever_unknown |= unknown_bits(control);
      if (first_ns < 0.0)
        first_ns = $realtime;
      if (unknown <= SHOWN)
        $display("%0.3f ns: unknown %s", $realtime, names(unknown_bits(control)));
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge pclk) sample();

  // RESETS
  // Both resets fall before the first clock edge, as at power-on, so that
  // the asynchronous resets see an edge. Checking starts once each has been
  // low for a few edges of its clock, and the core reset is released first
  // so that the two releases are seen apart.
  initial begin
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk);
    if (unknown == 0)
      $display("four-state PASS: control outputs known in all %0d samples, through reset and %0d clk cycles after",
               samples, AFTER_CYCLES);
    else
      $display("four-state FAIL: %0d of %0d samples unknown (%s), first at %0.3f ns",
               unknown, samples, names(ever_unknown), first_ns);
    $finish(0);
  end

endmodule
