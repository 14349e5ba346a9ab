// Two-stage signed 17x17 multiplier, radix-4 Booth with a carry-save tree.
module doa_chol_mult (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,      // a and b hold new operands in this cycle
  input  wire [16:0] a,
  input  wire [16:0] b,
  output wire [33:0] product     // valid two cycles after start
);

  localparam WIDTH = 34;

  // BOOTH DIGITS
  wire [18:0] b_ext = {b[16], b, 1'b0};
  wire [WIDTH-1:0] a_ext = {{(WIDTH-17){a[16]}}, a};

  reg [WIDTH-1:0] partial [0:8];
  reg [WIDTH-1:0] negate_bits;
  reg [2:0] triplet;
  reg [WIDTH-1:0] magnitude;
  integer i;

  always @(*) begin
    negate_bits = {WIDTH{1'b0}};
    for (i = 0; i < 9; i = i + 1) begin
      triplet = b_ext[2*i +: 3];
      case (triplet)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_ext;
        3'b011, 3'b100: magnitude = {a_ext[WIDTH-2:0], 1'b0};
        default: magnitude = {WIDTH{1'b0}};
      endcase
      partial[i] = (magnitude ^ {WIDTH{triplet[2]}}) << (2 * i);
      negate_bits[2*i] = triplet[2];
    end
  end

  // CARRY-SAVE TREE
  function [2*WIDTH-1:0] compress;
    input [WIDTH-1:0] x;
    input [WIDTH-1:0] y;
    input [WIDTH-1:0] z;
    reg [WIDTH-2:0] carry;
    begin
      carry = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      compress = {carry, 1'b0, x ^ y ^ z};
    end
  endfunction

  wire [2*WIDTH-1:0] level1_0 = compress(partial[0], partial[1], partial[2]);
  wire [2*WIDTH-1:0] level1_1 = compress(partial[3], partial[4], partial[5]);
  wire [2*WIDTH-1:0] level1_2 = compress(partial[6], partial[7], partial[8]);
  wire [2*WIDTH-1:0] level2_0 = compress(level1_0[WIDTH-1:0], level1_0[2*WIDTH-1:WIDTH], level1_1[WIDTH-1:0]);
  wire [2*WIDTH-1:0] level2_1 = compress(level1_1[2*WIDTH-1:WIDTH], level1_2[WIDTH-1:0], level1_2[2*WIDTH-1:WIDTH]);
  wire [2*WIDTH-1:0] level3 = compress(level2_0[WIDTH-1:0], level2_0[2*WIDTH-1:WIDTH], level2_1[WIDTH-1:0]);
  wire [2*WIDTH-1:0] level4 = compress(level3[WIDTH-1:0], level3[2*WIDTH-1:WIDTH], level2_1[2*WIDTH-1:WIDTH]);
  wire [2*WIDTH-1:0] level5 = compress(level4[WIDTH-1:0], level4[2*WIDTH-1:WIDTH], negate_bits);

  // STAGE REGISTERS
  wire stage1_clk;
  wire stage2_clk;
  reg  second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= start;
    end
  end

  doa_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  doa_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (second),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  reg [WIDTH-1:0] sum_q;
  reg [WIDTH-1:0] carry_q;

  always @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= {WIDTH{1'b0}};
      carry_q <= {WIDTH{1'b0}};
    end else begin
      sum_q <= level5[WIDTH-1:0];
      carry_q <= level5[2*WIDTH-1:WIDTH];
    end
  end

  // FINAL ADD
  reg [WIDTH-1:0] product_q;

  always @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= {WIDTH{1'b0}};
    end else begin
      product_q <= sum_q + carry_q;
    end
  end

  assign product = product_q;

endmodule
