`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS   = 8;
  localparam int  MARGIN   = 16;
  localparam int  MAX_BITS = 8192;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;
  wire         snap_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         res_last;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_mode (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // CHAIN LENGTHS AND SHIFT PERIOD
  real  period_ns = 0.0;
  int   length [CHAINS];
  int   invert [CHAINS];
  int   longest = 0;
  int   flush;
  int   total;
  logic stream [CHAINS][MAX_BITS];
  logic observed [CHAINS][MAX_BITS];

  function automatic bit read_plusargs();
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      return 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]))
        return 1'b0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c]))
        return 1'b0;
      if (length[c] > longest)
        longest = length[c];
    end
    return 1'b1;
  endfunction

  // PATTERN
  // Zeros flush the unknown start, a single one marks the measured length,
  // and a pseudo-random tail of its own in each chain follows.
  task automatic build_streams();
    logic [15:0] lfsr;
    flush = longest + MARGIN;
    total = flush + 1 + longest + MARGIN;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (c + 1));
      for (int t = 0; t < total; t++) begin
        if (t < flush) begin
          stream[c][t] = 1'b0;
        end else if (t == flush) begin
          stream[c][t] = 1'b1;
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[c][t] = lfsr[0];
        end
      end
    end
  endtask

  // SHIFT
  // Both clocks run together at the shift period. Inputs change while the
  // clocks are low, and scan_out is sampled just before each rising edge.
  task automatic shift();
    for (int t = 0; t < total; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stream[c][t];
      #(period_ns / 2.0);
      for (int c = 0; c < CHAINS; c++)
        observed[c][t] = scan_out[c] ^ invert[c][0];
      clk = 1'b1;
      pclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
    end
  endtask

  // CHECK
  int    measured [CHAINS];
  int    wrong [CHAINS];
  int    failed_chains = 0;
  int    flops = 0;
  string lengths = "";

  initial begin
    if (!read_plusargs()) begin
      $display("scan-shift FAIL: not run: the shift period or a chain length is missing from the plusargs");
      $finish(0);
    end
    if (2 * (longest + MARGIN) + 1 > MAX_BITS) begin
      $display("scan-shift FAIL: not run: a chain of %0d flops is longer than the testbench holds", longest);
      $finish(0);
    end
    build_streams();
    shift();

    for (int c = 0; c < CHAINS; c++) begin
      measured[c] = -1;
      for (int t = flush; t < total; t++) begin
        if (observed[c][t] === 1'b1) begin
          measured[c] = t - flush;
          break;
        end
      end
      wrong[c] = 0;
      for (int t = length[c]; t < total; t++) begin
        if (observed[c][t] !== stream[c][t - length[c]])
          wrong[c]++;
      end
      flops += length[c];
      lengths = {lengths, $sformatf(" %0d", measured[c])};
      if (measured[c] != length[c] || wrong[c] != 0) begin
        failed_chains++;
        $display("chain %0d: %0d flops expected, %0d measured, %0d of %0d bits wrong",
                 c, length[c], measured[c], wrong[c], total - length[c]);
      end
    end

    if (failed_chains == 0)
      $display("scan-shift PASS: %0d chains (%0d flops) pass %0d bits unchanged at %0.1f ns, measured lengths%s",
               CHAINS, flops, total, period_ns, lengths);
    else
      $display("scan-shift FAIL: %0d of %0d chains wrong, measured lengths%s", failed_chains, CHAINS, lengths);
    $finish(0);
  end

endmodule
