// Scan lane: forward substitution and denominator for two interleaved angles.
module doa_lane #(
  parameter LANE = 0
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             lane_enable,     // root gate enable, from a flop in the sequencer
  input      [75:0] control,         // broadcast copy, fields below
  input      [23:0] steer_element,   // {Q, I} of the element in use

  output     [35:0] result           // {saturated, Dint}
);

  // BROADCAST FIELDS
  // The operand fields lead issue by a cycle, the add fields follow it by a cycle.
  wire [15:0] mul_p         = control[15:0];   // factor in three-product form
  wire [16:0] mul_q         = control[32:16];
  wire [16:0] mul_r         = control[49:33];
  wire        opnd_round    = control[50];     // load the rounded accumulator
  wire        opnd_row0     = control[51];     // rounding source is the steering element
  wire  [3:0] opnd_select   = control[55:52];  // stored y {angle, column}
  wire        opnd_parity   = control[56];
  wire        add_first     = control[57];     // base is the steering element
  wire        add_continue  = control[58];     // base is the accumulator
  wire        add_scale     = control[59];     // scaling product, round to y
  wire  [2:0] add_exponent  = control[62:60];
  wire        add_angle     = control[63];
  wire  [2:0] add_row       = control[66:64];
  wire        add_parity    = control[67];
  wire        square_imag   = control[68];
  wire  [3:0] dint_enable   = control[72:69];  // one-hot {angle, parity}
  wire        dint_first    = control[73];
  wire  [1:0] result_select = control[75:74];

  // CLOCK GATES
  wire lane_clk;
  wire acc_clk;
  wire yout_clk;

  wire acc_enable = add_first | add_continue;

  doa_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  doa_clock_gate u_acc_gate (
    .clk         (lane_clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  doa_clock_gate u_yout_gate (
    .clk         (lane_clk),
    .enable      (add_scale),
    .test_enable (scan_en),
    .gated_clk   (yout_clk)
  );

  // Y STORAGE
  // Entry 7*angle + column holds y of columns 0..6; y of column 7 is only squared.
  wire [31:0] y_round;
  wire [31:0] y_read [0:14];

  assign y_read[0] = 32'd0;

  genvar entry;
  generate
    for (entry = 0; entry < 14; entry = entry + 1) begin : gen_y
      localparam [3:0] SELECT = (entry / 7) * 8 + entry % 7;

      wire       write_entry = add_scale & ({add_angle, add_row} == SELECT);
      wire       entry_clk;
      reg [31:0] value;

      doa_clock_gate u_gate (
        .clk         (lane_clk),
        .enable      (write_entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        value <= y_round;

      assign y_read[entry + 1] = y_read[entry] | (value & {32{opnd_select == SELECT}});
    end
  endgenerate

  // OPERAND STAGE
  reg  [35:0] acc_re;
  reg  [35:0] acc_im;

  wire [22:0] round_in_re = opnd_row0 ? {{11{steer_element[11]}}, steer_element[11:0]} : acc_re[35:13];
  wire [22:0] round_in_im = opnd_row0 ? {{11{steer_element[23]}}, steer_element[23:12]} : acc_im[35:13];
  wire [21:0] t_wide_re = round_in_re[22:1] + {21'd0, round_in_re[0]};
  wire [21:0] t_wide_im = round_in_im[22:1] + {21'd0, round_in_im[0]};

  wire t_clip_re = (t_wide_re[21:15] != {7{t_wide_re[15]}});
  wire t_clip_im = (t_wide_im[21:15] != {7{t_wide_im[15]}});
  wire [15:0] t_re = t_clip_re ? {t_wide_re[21], {15{~t_wide_re[21]}}} : t_wide_re[15:0];
  wire [15:0] t_im = t_clip_im ? {t_wide_im[21], {15{~t_wide_im[21]}}} : t_wide_im[15:0];
  wire t_clip = opnd_round & (t_clip_re | t_clip_im);

  wire [31:0] stored_y = y_read[14];
  // A scaling takes t swapped, so that q d and r c give m t.
  wire [15:0] next_c = opnd_round ? t_im : stored_y[15:0];
  wire [15:0] next_d = opnd_round ? t_re : stored_y[31:16];

  reg  [15:0] opnd_c;
  reg  [15:0] opnd_d;
  reg  [16:0] opnd_sum;

  always @(posedge lane_clk) begin
    opnd_c   <= next_c;
    opnd_d   <= next_d;
    opnd_sum <= {next_c[15], next_c} + {next_d[15], next_d};
  end

  // MULTIPLY STAGE
  // k1 = p(c+d), k2 = q d, k3 = r c; re = k2 - k1, im = k3 - k1.
  reg  [32:0] prod_1;
  reg  [32:0] prod_2;
  reg  [32:0] prod_3;

  always @(posedge lane_clk) begin
    prod_1 <= $signed(mul_p) * $signed(opnd_sum);
    prod_2 <= $signed(mul_q) * $signed(opnd_d);
    prod_3 <= $signed(mul_r) * $signed(opnd_c);
  end

  // ADD STAGE
  wire [35:0] base_steer_re = {{11{steer_element[11]}}, steer_element[11:0], 13'd0};
  wire [35:0] base_steer_im = {{11{steer_element[23]}}, steer_element[23:12], 13'd0};
  wire [35:0] base_round = 36'd1 << (5'd14 - {2'b00, add_exponent});

  wire [35:0] base_re = ({36{add_first}} & base_steer_re) | ({36{add_continue}} & acc_re) | ({36{add_scale}} & base_round);
  wire [35:0] base_im = ({36{add_first}} & base_steer_im) | ({36{add_continue}} & acc_im) | ({36{add_scale}} & base_round);

  wire [35:0] sum_re = base_re + {{3{prod_2[32]}}, prod_2} - {{3{prod_1[32]}}, prod_1};
  wire [35:0] sum_im = base_im + {{3{prod_3[32]}}, prod_3} - {{3{prod_1[32]}}, prod_1};

  always @(posedge acc_clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
  end

  // y = sat16(sum >>> (15 - e)); the rounding constant is already in the sum.
  wire [27:0] shift_re = $signed(sum_re[35:8]) >>> (3'd7 - add_exponent);
  wire [27:0] shift_im = $signed(sum_im[35:8]) >>> (3'd7 - add_exponent);

  wire y_clip_re = (shift_re[27:15] != {13{shift_re[15]}});
  wire y_clip_im = (shift_im[27:15] != {13{shift_im[15]}});
  wire [15:0] y_re = y_clip_re ? {shift_re[27], {15{~shift_re[27]}}} : shift_re[15:0];
  wire [15:0] y_im = y_clip_im ? {shift_im[27], {15{~shift_im[27]}}} : shift_im[15:0];
  wire y_clip = add_scale & (y_clip_re | y_clip_im);

  assign y_round = {y_im, y_re};

  reg [31:0] y_out;

  always @(posedge yout_clk)
    y_out <= y_round;

  // SQUARER
  wire [15:0] square_in = square_imag ? y_out[31:16] : y_out[15:0];
  wire [31:0] square_full = $signed(square_in) * $signed(square_in);
  reg  [31:0] square;

  always @(posedge lane_clk)
    square <= square_full;

  // DENOMINATORS
  // One accumulator for each {angle, pair parity}, because the next pair starts before this one ends.
  wire [34:0] dint [0:3];
  wire [34:0] dint_read [0:4];
  wire [34:0] dint_next = (dint_first ? 35'd0 : dint_read[4]) + {3'd0, square};

  assign dint_read[0] = 35'd0;

  genvar acc;
  generate
    for (acc = 0; acc < 4; acc = acc + 1) begin : gen_dint
      wire       dint_clk;
      reg [34:0] value;

      doa_clock_gate u_gate (
        .clk         (lane_clk),
        .enable      (dint_enable[acc]),
        .test_enable (scan_en),
        .gated_clk   (dint_clk)
      );

      always @(posedge dint_clk)
        value <= dint_next;

      assign dint[acc] = value;
      assign dint_read[acc + 1] = dint_read[acc] | (value & {35{dint_enable[acc]}});
    end
  endgenerate

  // SATURATION FLAGS
  wire [1:0] round_index = {opnd_select[3], opnd_parity};
  wire [1:0] add_index = {add_angle, add_parity};
  wire       add_row0 = add_scale & (add_row == 3'd0);
  reg  [3:0] saturated;

  genvar flag;
  generate
    for (flag = 0; flag < 4; flag = flag + 1) begin : gen_saturated
      localparam [1:0] INDEX = flag;

      always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n)
          saturated[flag] <= 1'b0;
        else
          saturated[flag] <= ((add_row0 && add_index == INDEX) ? 1'b0 : saturated[flag])
                             | (t_clip && round_index == INDEX)
                             | (y_clip && add_index == INDEX);
      end
    end
  endgenerate

  // RESULT
  assign result = {saturated[result_select], dint[result_select]};

endmodule
