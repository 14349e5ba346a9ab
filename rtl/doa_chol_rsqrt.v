// Digit-serial reciprocal square root, one root bit per cycle.
module doa_chol_rsqrt (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        enable,           // start or step in this cycle
  input  wire        start,
  input  wire [15:0] norm,             // dn16, taken at start
  input  wire [32:0] remainder,
  input  wire [31:0] subtrahend,
  output wire [32:0] remainder_next,
  output wire [31:0] subtrahend_next,
  output wire [15:0] root,
  output wire        last              // this step sets bit 0
);

  // The root m is the largest 16-bit value with m*m*norm <= 2^46. With s the
  // bits found so far and b the bit under test, the remainder is kept as
  // (2^46 - (s*2^(b+1))^2 * norm) / 4^b and the subtrahend as (4s + 1) * norm,
  // so each bit costs one compare and no product. Both stay below 2^33. The
  // two values live in the accumulators, which are idle during the search.

  wire search_clk;
  reg  [15:0] norm_q;
  reg  [15:0] root_q;
  reg  [3:0]  count_q;

  doa_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // STEP
  wire [33:0] difference = {1'b0, remainder} - {2'b0, subtrahend};
  wire        take = ~difference[33];
  wire [30:0] kept = take ? difference[30:0] : remainder[30:0];
  wire [31:0] doubled = {subtrahend[30:0], 1'b0};
  wire [31:0] grow = doubled + {15'd0, norm_q, 1'b0} + {16'd0, norm_q};
  wire [31:0] shrink = doubled - {16'd0, norm_q};

  assign remainder_next = start ? 33'h10000 : {kept, 2'b00};
  assign subtrahend_next = start ? {16'd0, norm} : (take ? grow : shrink);

  // SEARCH STATE
  always @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_q <= 16'd0;
      root_q <= 16'd0;
      count_q <= 4'd0;
    end else if (start) begin
      norm_q <= norm;
      root_q <= 16'd0;
      count_q <= 4'd15;
    end else begin
      root_q <= {root_q[14:0], take};
      count_q <= count_q - 4'd1;
    end
  end

  assign root = root_q;
  assign last = (count_q == 4'd0);

  wire unused_bits = &{1'b0, difference[32:31], remainder[32:31], subtrahend[31]};

endmodule
