// Scan sequencer: factor broadcast, steering fetch and spectrum write for the lanes.
module doa_scan #(
  parameter NUM_LANES = 4
) (
  input                        clk,
  input                        rst_n,
  input                        scan_en,

  // factor hand-off
  input                        in_bank,
  input                        in_full,
  input                 [18:0] in_tag,
  output                       in_done,

  // factor banks, read only
  output                       fact0_req,
  output                 [5:0] fact0_addr,
  input                 [63:0] fact0_rdata,
  output                       fact1_req,
  output                 [5:0] fact1_addr,
  input                 [63:0] fact1_rdata,

  // steering banks, read only
  output                       steer0_req,
  output                 [7:0] steer0_addr,
  input                 [47:0] steer0_rdata,
  output                       steer1_req,
  output                 [7:0] steer1_addr,
  input                 [47:0] steer1_rdata,
  output                       steer2_req,
  output                 [7:0] steer2_addr,
  input                 [47:0] steer2_rdata,
  output                       steer3_req,
  output                 [7:0] steer3_addr,
  input                 [47:0] steer3_rdata,

  // spectrum hand-off
  input                        out_bank,
  input                        out_free,
  output                       out_done,
  output                [18:0] out_tag,

  // spectrum banks, write only
  output                       spec0_req,
  output                       spec0_we,
  output                 [7:0] spec0_addr,
  output                [31:0] spec0_wdata,
  output                       spec1_req,
  output                       spec1_we,
  output                 [7:0] spec1_addr,
  output                [31:0] spec1_wdata,

  // lanes
  output       [NUM_LANES-1:0] lane_enable,
  output    [NUM_LANES*76-1:0] lane_control,
  output    [NUM_LANES*24-1:0] lane_element,
  input     [NUM_LANES*36-1:0] lane_result,

  output                       idle
);

  // SCHEDULE CONSTANTS
  // One period of PERIOD cycles issues the 72 operations of one pair of angles;
  // the tail of the previous pair overlaps the head of the next.
  localparam PERIOD     = 73;
  localparam LAST_SLOT  = 18;                      // last lookup of the final period
  localparam NUM_ANGLES = (256 + NUM_LANES - 1) / NUM_LANES;
  localparam NUM_PAIRS  = (NUM_ANGLES + 1) / 2;
  localparam NUM_COPIES = (NUM_LANES + 1) / 2;
  localparam DRAIN      = 14 + NUM_LANES;          // last lookup to last spectrum write
  localparam IN_DONE_AT = 5;                       // last factor word is in the copies

  localparam [6:0] LAST_PERIOD  = NUM_PAIRS[6:0];
  localparam [4:0] DRAIN_END    = DRAIN[4:0];
  localparam [9:0] LANE_THETA   = NUM_LANES[9:0];
  localparam [9:0] PAIR_THETA   = 2 * LANE_THETA;
  localparam [2:0] LAST_LANE    = NUM_LANES[2:0] - 3'd1;
  localparam [3:0] LANES_WIDE   = NUM_LANES[3:0];

  localparam OP_MAC   = 1'b0;
  localparam OP_SCALE = 1'b1;

  localparam STATE_IDLE  = 2'd0;
  localparam STATE_RUN   = 2'd1;
  localparam STATE_DRAIN = 2'd2;

  // HAND-OFF AND GATE ENABLES (free-running clock)
  reg                 running;
  reg                 in_done_q;
  reg                 out_done_q;
  reg [NUM_LANES-1:0] lane_run;
  reg [1:0]           state;
  reg [4:0]           drain_count;

  wire start = ~running & in_full & out_free & ~in_done_q & ~out_done_q;
  wire finish = (state == STATE_DRAIN) & (drain_count == DRAIN_END);
  wire running_next = start | (running & ~finish);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      in_done_q  <= 1'b0;
      out_done_q <= 1'b0;
      lane_run   <= {NUM_LANES{1'b0}};
    end else begin
      running    <= running_next;
      in_done_q  <= running & (state == STATE_DRAIN) & (drain_count == IN_DONE_AT);
      out_done_q <= running & finish;
      lane_run   <= {NUM_LANES{running_next}};
    end
  end

  assign in_done = in_done_q;
  assign out_done = out_done_q;
  assign lane_enable = lane_run;
  assign idle = ~running & ~in_done_q & ~out_done_q;

  // ROOT GATE
  wire seq_clk;

  doa_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  // SLOT COUNTERS
  reg [6:0]  slot;
  reg [6:0]  period;
  reg [9:0]  pair_theta;                           // 2 * NUM_LANES * period
  reg        fact_bank;
  reg        spec_bank;
  reg [17:0] tag;
  reg        tag_saturated;

  wire run_end = (period == LAST_PERIOD) & (slot == LAST_SLOT);

  always @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      slot        <= 7'd0;
      period      <= 7'd0;
      pair_theta  <= 10'd0;
      drain_count <= 5'd0;
      fact_bank   <= 1'b0;
      spec_bank   <= 1'b0;
      tag         <= 18'd0;
      tag_saturated <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          fact_bank <= in_bank;
          spec_bank <= out_bank;
          tag       <= in_tag[17:0];
          tag_saturated <= in_tag[18];
          state     <= STATE_RUN;
        end
        STATE_RUN: begin
          if (run_end) begin
            state <= STATE_DRAIN;
          end
          if (slot == PERIOD - 1) begin
            slot       <= 7'd0;
            period     <= period + 7'd1;
            pair_theta <= pair_theta + PAIR_THETA;
          end else begin
            slot <= slot + 7'd1;
          end
        end
        default: begin
          if (finish) begin
            state       <= STATE_IDLE;
            slot        <= 7'd0;
            period      <= 7'd0;
            pair_theta  <= 10'd0;
            drain_count <= 5'd0;
          end else begin
            drain_count <= drain_count + 5'd1;
          end
        end
      endcase
    end
  end

  // OPERATION TABLE
  // Entry: valid, pair delay, kind, angle, row, column; issue is five cycles after lookup.
  reg [9:0] op_entry;

  always @(*) begin
    case (slot)
      7'd0: op_entry = {1'b1, 1'b1, OP_SCALE, 1'b1, 3'd6, 3'd0};
      7'd1: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b0, 3'd7, 3'd2};
      7'd2: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b0, 3'd0, 3'd0};
      7'd3: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b0, 3'd7, 3'd3};
      7'd4: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b0, 3'd7, 3'd4};
      7'd5: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b0, 3'd7, 3'd5};
      7'd6: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b0, 3'd7, 3'd6};
      7'd7: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b1, 3'd7, 3'd0};
      7'd8: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b1, 3'd7, 3'd1};
      7'd9: op_entry = {1'b1, 1'b1, OP_SCALE, 1'b0, 3'd7, 3'd0};
      7'd10: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b1, 3'd7, 3'd2};
      7'd11: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b1, 3'd0, 3'd0};
      7'd12: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b1, 3'd7, 3'd3};
      7'd13: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b1, 3'd7, 3'd4};
      7'd14: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b1, 3'd7, 3'd5};
      7'd15: op_entry = {1'b1, 1'b1, OP_MAC  , 1'b1, 3'd7, 3'd6};
      7'd16: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd1, 3'd0};
      7'd18: op_entry = {1'b1, 1'b1, OP_SCALE, 1'b1, 3'd7, 3'd0};
      7'd19: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd1, 3'd0};
      7'd20: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b0, 3'd1, 3'd0};
      7'd21: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd2, 3'd0};
      7'd22: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b1, 3'd1, 3'd0};
      7'd23: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd2, 3'd1};
      7'd24: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd2, 3'd0};
      7'd25: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd2, 3'd1};
      7'd26: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b0, 3'd2, 3'd0};
      7'd27: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd3, 3'd0};
      7'd28: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b1, 3'd2, 3'd0};
      7'd29: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd3, 3'd1};
      7'd30: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd3, 3'd2};
      7'd31: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd3, 3'd0};
      7'd32: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd3, 3'd1};
      7'd33: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b0, 3'd3, 3'd0};
      7'd34: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd3, 3'd2};
      7'd35: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd4, 3'd0};
      7'd36: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd4, 3'd1};
      7'd37: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b1, 3'd3, 3'd0};
      7'd38: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd4, 3'd2};
      7'd39: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd4, 3'd3};
      7'd40: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd4, 3'd0};
      7'd41: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd4, 3'd1};
      7'd42: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b0, 3'd4, 3'd0};
      7'd43: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd4, 3'd2};
      7'd44: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd4, 3'd3};
      7'd45: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd5, 3'd0};
      7'd46: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd5, 3'd1};
      7'd47: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b1, 3'd4, 3'd0};
      7'd48: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd5, 3'd2};
      7'd49: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd5, 3'd3};
      7'd50: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd5, 3'd4};
      7'd51: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd5, 3'd0};
      7'd52: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd5, 3'd1};
      7'd53: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b0, 3'd5, 3'd0};
      7'd54: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd5, 3'd2};
      7'd55: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd5, 3'd3};
      7'd56: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd5, 3'd4};
      7'd57: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd6, 3'd0};
      7'd58: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd6, 3'd1};
      7'd59: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b1, 3'd5, 3'd0};
      7'd60: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd6, 3'd2};
      7'd61: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd6, 3'd3};
      7'd62: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd6, 3'd4};
      7'd63: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd6, 3'd5};
      7'd64: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd6, 3'd0};
      7'd65: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd6, 3'd1};
      7'd66: op_entry = {1'b1, 1'b0, OP_SCALE, 1'b0, 3'd6, 3'd0};
      7'd67: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd6, 3'd2};
      7'd68: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd6, 3'd3};
      7'd69: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd6, 3'd4};
      7'd70: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b1, 3'd6, 3'd5};
      7'd71: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd7, 3'd0};
      7'd72: op_entry = {1'b1, 1'b0, OP_MAC  , 1'b0, 3'd7, 3'd1};
      default: op_entry = 10'd0;
    endcase
  end

  // STEERING TABLE
  // Entry: valid, pair delay, angle, row; the element is used six cycles after lookup.
  reg [5:0] steer_entry;

  always @(*) begin
    case (slot)
      7'd0: steer_entry = {1'b1, 1'b0, 1'b0, 3'd0};
      7'd7: steer_entry = {1'b1, 1'b1, 1'b1, 3'd7};
      7'd9: steer_entry = {1'b1, 1'b0, 1'b1, 3'd0};
      7'd16: steer_entry = {1'b1, 1'b0, 1'b0, 3'd1};
      7'd19: steer_entry = {1'b1, 1'b0, 1'b1, 3'd1};
      7'd21: steer_entry = {1'b1, 1'b0, 1'b0, 3'd2};
      7'd24: steer_entry = {1'b1, 1'b0, 1'b1, 3'd2};
      7'd27: steer_entry = {1'b1, 1'b0, 1'b0, 3'd3};
      7'd31: steer_entry = {1'b1, 1'b0, 1'b1, 3'd3};
      7'd35: steer_entry = {1'b1, 1'b0, 1'b0, 3'd4};
      7'd40: steer_entry = {1'b1, 1'b0, 1'b1, 3'd4};
      7'd45: steer_entry = {1'b1, 1'b0, 1'b0, 3'd5};
      7'd51: steer_entry = {1'b1, 1'b0, 1'b1, 3'd5};
      7'd57: steer_entry = {1'b1, 1'b0, 1'b0, 3'd6};
      7'd64: steer_entry = {1'b1, 1'b0, 1'b1, 3'd6};
      7'd71: steer_entry = {1'b1, 1'b0, 1'b0, 3'd7};
      default: steer_entry = 6'd0;
    endcase
  end

  wire in_run = (state == STATE_RUN);

  wire op_delay = op_entry[8];
  wire op_valid = in_run & op_entry[9] & (op_delay ? (period != 7'd0) : (period != LAST_PERIOD));
  wire op_scale = op_entry[7];
  wire op_angle = op_entry[6];
  wire [2:0] op_row = op_entry[5:3];
  wire [2:0] op_column = op_entry[2:0];
  wire op_parity = period[0] ^ op_delay;

  wire steer_delay = steer_entry[4];
  wire steer_valid = in_run & steer_entry[5] & (steer_delay ? (period != 7'd0) : (period != LAST_PERIOD));
  wire steer_angle = steer_entry[3];
  wire [2:0] steer_row = steer_entry[2:0];
  wire [9:0] steer_theta = pair_theta - (steer_delay ? PAIR_THETA : 10'd0) + (steer_angle ? LANE_THETA : 10'd0);

  // FACTOR READ
  reg [5:0] row_start;

  always @(*) begin
    case (op_row)
      3'd0: row_start = 6'd0;
      3'd1: row_start = 6'd1;
      3'd2: row_start = 6'd3;
      3'd3: row_start = 6'd6;
      3'd4: row_start = 6'd10;
      3'd5: row_start = 6'd15;
      3'd6: row_start = 6'd21;
      default: row_start = 6'd28;
    endcase
  end

  reg       fact0_req_q;
  reg       fact1_req_q;
  reg [5:0] fact_addr_q;

  always @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      fact0_req_q <= 1'b0;
      fact1_req_q <= 1'b0;
      fact_addr_q <= 6'd0;
    end else begin
      fact0_req_q <= op_valid & ~fact_bank;
      fact1_req_q <= op_valid & fact_bank;
      fact_addr_q <= row_start + {3'd0, op_scale ? op_row : op_column};
    end
  end

  assign fact0_req = fact0_req_q;
  assign fact1_req = fact1_req_q;
  assign fact0_addr = fact_addr_q;
  assign fact1_addr = fact_addr_q;

  // OPERATION PIPELINE
  // Stage n holds the operation that issues 5 - n cycles later.
  reg       op1_valid, op2_valid, op3_valid, op4_valid, op5_valid;
  reg       op1_scale, op2_scale, op3_scale, op4_scale, op5_scale;
  reg       op1_angle, op2_angle, op3_angle, op4_angle, op5_angle;
  reg       op1_parity, op2_parity, op3_parity, op4_parity, op5_parity;
  reg [2:0] op1_row, op2_row, op3_row, op4_row, op5_row;
  reg [2:0] op1_column, op2_column, op3_column;
  reg       op4_first, op5_first;
  reg [3:0] late_scale;                            // stages 6 to 9, scaling operations only
  reg [3:0] late_angle;
  reg [3:0] late_parity;
  reg [1:0] late_first_row;
  reg [3:0] late_last_row;

  always @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
      op3_valid <= 1'b0;
      op4_valid <= 1'b0;
      op5_valid <= 1'b0;
      late_scale <= 4'd0;
    end else begin
      op1_valid <= op_valid;
      op2_valid <= op1_valid;
      op3_valid <= op2_valid;
      op4_valid <= op3_valid;
      op5_valid <= op4_valid;
      late_scale <= {late_scale[2:0], op5_valid & op5_scale};
    end
  end

  always @(posedge seq_clk) begin
    op1_scale  <= op_scale;
    op1_angle  <= op_angle;
    op1_parity <= op_parity;
    op1_row    <= op_row;
    op1_column <= op_column;

    op2_scale  <= op1_scale;
    op2_angle  <= op1_angle;
    op2_parity <= op1_parity;
    op2_row    <= op1_row;
    op2_column <= op1_column;

    op3_scale  <= op2_scale;
    op3_angle  <= op2_angle;
    op3_parity <= op2_parity;
    op3_row    <= op2_row;
    op3_column <= op2_column;

    op4_scale  <= op3_scale;
    op4_angle  <= op3_angle;
    op4_parity <= op3_parity;
    op4_row    <= op3_row;
    op4_first  <= (op3_column == 3'd0);

    op5_scale  <= op4_scale;
    op5_angle  <= op4_angle;
    op5_parity <= op4_parity;
    op5_row    <= op4_row;
    op5_first  <= op4_first;

    late_angle     <= {late_angle[2:0], op5_angle};
    late_parity    <= {late_parity[2:0], op5_parity};
    late_first_row <= {late_first_row[0], op5_row == 3'd0};
    late_last_row  <= {late_last_row[2:0], op5_row == 3'd7};
  end

  // FACTOR OPERANDS
  // Lanes add q d - p(c+d) and r c - p(c+d), which is minus L*y for a column
  // entry and m*t for a diagonal entry.
  wire [31:0] fact_word = fact_bank ? fact1_rdata[31:0] : fact0_rdata[31:0];
  wire [16:0] fact_re = {fact_word[15], fact_word[15:0]};
  wire [16:0] fact_im = {fact_word[31], fact_word[31:16]};
  wire [16:0] fact_m = {1'b0, fact_word[15:0]};

  wire [15:0] next_p = op4_scale ? 16'd0 : fact_word[15:0];
  wire [16:0] next_q = op4_scale ? fact_m : (fact_re + fact_im);
  wire [16:0] next_r = op4_scale ? fact_m : (fact_re - fact_im);

  reg [2:0] exponent;

  always @(posedge seq_clk)
    exponent <= fact_word[18:16];

  // Unused factor bits must be zero
  wire [63:32] fact_spare = fact_bank ? fact1_rdata[63:32] : fact0_rdata[63:32];

  always @(posedge seq_clk) begin
    if (op4_valid)
      assert (fact_spare == 32'd0 && (!op4_scale || fact_word[31:19] == 13'd0));
  end

  // BROADCAST COPIES
  // One copy for each pair of lanes; every lane takes a field in the same cycle.
  wire [3:0] first_add_index = 4'd1 << {late_angle[1], late_parity[1]};
  wire [3:0] second_add_index = 4'd1 << {late_angle[2], late_parity[2]};
  wire [3:0] dint_select = late_scale[1] ? first_add_index : (late_scale[2] ? second_add_index : 4'd0);
  wire       result_start = late_scale[3] & late_last_row[3];

  reg  [1:0] result_index;

  wire [1:0] next_result_index = result_start ? {late_angle[3], late_parity[3]} : result_index;

  always @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n)
      result_index <= 2'd0;
    else
      result_index <= next_result_index;
  end

  wire [75:0] control = {
    next_result_index,                             // 75:74 result select
    late_scale[1] & late_first_row[1],             // 73    first square of an angle
    dint_select,                                   // 72:69 denominator enables
    late_scale[1],                                 // 68    square the imaginary part
    op5_parity,                                    // 67
    op5_row,                                       // 66:64
    op5_angle,                                     // 63
    exponent,                                      // 62:60
    op5_valid & op5_scale,                         // 59    add stage: scale
    op5_valid & ~op5_scale & ~op5_first,           // 58    add stage: continue
    op5_valid & ~op5_scale & op5_first,            // 57    add stage: first
    op3_parity,                                    // 56
    op3_angle,                                     // 55    operand stage: stored y angle
    op3_column,                                    // 54:52 operand stage: stored y column
    op3_valid & op3_scale & (op3_row == 3'd0),     // 51    operand stage: round the element
    op3_valid & op3_scale,                         // 50    operand stage: round
    next_r,                                        // 49:33
    next_q,                                        // 32:16
    next_p                                         // 15:0
  };

  genvar lane;
  generate
    for (lane = 0; lane < NUM_COPIES; lane = lane + 1) begin : gen_copy
      reg [75:0] broadcast;

      always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n)
          broadcast <= 76'd0;
        else
          broadcast <= control;
      end
    end

    for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_control
      assign lane_control[lane*76 +: 76] = gen_copy[lane / 2].broadcast;
    end
  endgenerate

  // RESULT COLLECTION
  // The lanes hold each denominator for a whole period, so one word a cycle is read in lane order.
  reg        result_busy;
  reg  [2:0] result_lane;
  reg  [9:0] result_theta;
  reg  [9:0] angle_theta;
  reg        word_valid;
  reg  [7:0] word_theta;
  reg [35:0] word_result;

  wire result_last = (result_lane == LAST_LANE);

  reg [35:0] lane_word;
  integer r;

  always @(*) begin
    lane_word = 36'd0;
    for (r = 0; r < NUM_LANES; r = r + 1)
      if (result_lane == r[2:0])
        lane_word = lane_result[r*36 +: 36];
  end

  always @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_busy  <= 1'b0;
      result_lane  <= 3'd0;
      result_theta <= 10'd0;
      angle_theta  <= 10'd0;
      word_valid   <= 1'b0;
      word_theta   <= 8'd0;
      word_result  <= 36'd0;
    end else begin
      if (result_start) begin
        result_busy  <= 1'b1;
        result_lane  <= 3'd0;
        result_theta <= angle_theta;
        angle_theta  <= angle_theta + LANE_THETA;
      end else if (result_busy) begin
        result_busy  <= ~result_last;
        result_lane  <= result_lane + 3'd1;
        result_theta <= result_theta + 10'd1;
      end
      if (finish) begin
        angle_theta <= 10'd0;
      end
      word_valid  <= result_busy & (result_theta < 10'd256);
      word_theta  <= result_theta[7:0];
      word_result <= lane_word;
    end
  end

  // SPECTRUM WORD
  wire        word_saturated = word_result[35];
  wire [34:0] dint = word_result[34:0];
  reg  [5:0]  lead;
  integer b;

  always @(*) begin
    lead = 6'd0;
    for (b = 0; b < 35; b = b + 1)
      if (dint[b])
        lead = b[5:0];
  end

  // Normalize the leading one to bit 34, keeping only the bits that reach the mantissa.
  wire [5:0]  shift = 6'd34 - lead;
  wire [34:0] shift_32 = shift[5] ? {dint[2:0], 32'd0} : dint;
  wire [34:0] shift_16 = shift[4] ? {shift_32[18:0], 16'd0} : shift_32;
  wire [34:4] shift_8 = shift[3] ? {shift_16[26:0], 4'd0} : shift_16[34:4];
  wire [34:8] shift_4 = shift[2] ? shift_8[30:4] : shift_8[34:8];
  wire [34:10] shift_2 = shift[1] ? shift_4[32:8] : shift_4[34:10];
  wire [23:0] mantissa = shift[0] ? shift_2[33:10] : shift_2[34:11];
  wire [31:0] spectrum_word = word_saturated ? 32'hFFFFFFFF :
                              (dint == 35'd0) ? 32'd0 :
                              {2'b00, lead + 6'd1, mantissa};

  reg        spec0_req_q;
  reg        spec1_req_q;
  reg  [7:0] spec_addr_q;
  reg [31:0] spec_wdata_q;
  reg        saturated;

  always @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      spec0_req_q  <= 1'b0;
      spec1_req_q  <= 1'b0;
      spec_addr_q  <= 8'd0;
      spec_wdata_q <= 32'd0;
      saturated    <= 1'b0;
    end else begin
      spec0_req_q  <= word_valid & ~spec_bank;
      spec1_req_q  <= word_valid & spec_bank;
      spec_addr_q  <= word_theta;
      spec_wdata_q <= spectrum_word;
      if (state == STATE_IDLE)
        saturated <= 1'b0;
      else if (word_valid & word_saturated)
        saturated <= 1'b1;
    end
  end

  assign spec0_req = spec0_req_q;
  assign spec1_req = spec1_req_q;
  assign spec0_we = 1'b1;
  assign spec1_we = 1'b1;
  assign spec0_addr = spec_addr_q;
  assign spec1_addr = spec_addr_q;
  assign spec0_wdata = spec_wdata_q;
  assign spec1_wdata = spec_wdata_q;
  assign out_tag = {saturated | tag_saturated, tag};

  // STEERING FETCH
  reg        steer1_valid;
  reg        steer1_half;
  reg  [1:0] steer1_word;

  always @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      steer1_valid <= 1'b0;
    end else begin
      steer1_valid <= steer_valid;
    end
  end

  always @(posedge seq_clk) begin
    steer1_half  <= steer_row[0];
    steer1_word  <= steer_row[2:1];
  end

  wire [47:0] steer_rdata [0:3];
  assign steer_rdata[0] = steer0_rdata;
  assign steer_rdata[1] = steer1_rdata;
  assign steer_rdata[2] = steer2_rdata;
  assign steer_rdata[3] = steer3_rdata;

  reg [3:0] steer_req_q;
  reg [7:0] steer_addr_q [0:3];

  generate
    if (NUM_LANES == 4) begin : gen_fixed_banks
      // Lane n reads bank n only and takes the word at the bank's read data.
      reg [9:0] steer1_theta;
      reg [2:0] half_pipe;
      reg [2:0] half_valid;
      reg       element_half;
      integer   bank;

      always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
          steer_req_q  <= 4'd0;
          half_valid   <= 3'd0;
          element_half <= 1'b0;
        end else begin
          steer_req_q  <= {4{steer1_valid & (steer1_theta < 10'd256)}};
          half_valid   <= {half_valid[1:0], steer1_valid};
          if (half_valid[2])
            element_half <= half_pipe[2];
        end
      end

      always @(posedge seq_clk) begin
        if (steer1_valid)
          assert (steer1_theta[1:0] == 2'b00);
        steer1_theta <= steer_theta;
        half_pipe <= {half_pipe[1:0], steer1_half};
        for (bank = 0; bank < 4; bank = bank + 1)
          steer_addr_q[bank] <= {steer1_theta[7:2], steer1_word};
      end

      for (lane = 0; lane < 4; lane = lane + 1) begin : gen_element
        assign lane_element[lane*24 +: 24] = element_half ? steer_rdata[lane][47:24] : steer_rdata[lane][23:0];
      end
    end else begin : gen_shared_banks
      // Bin theta lives in bank theta mod 4. Lanes 0..3 read in the second fetch cycle,
      // lanes 4 and up one cycle earlier, so no bank gets two reads in one cycle.
      reg  [9:0] steer1_theta;
      reg  [3:0] fetch_valid [0:3];
      reg  [2:0] fetch_lane [0:3][0:3];
      reg  [3:0] fetch_half;
      reg  [3:0] next_req;
      reg  [2:0] next_lane [0:3];
      reg  [7:0] next_addr [0:3];
      reg  [1:0] offset;
      reg  [2:0] fetch_target;
      reg  [9:0] fetch_theta;
      integer bank;
      integer stage;

      always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
          next_req[bank]  = 1'b0;
          next_lane[bank] = 3'd0;
          next_addr[bank] = 8'd0;
          offset          = 2'd0;
          fetch_target    = 3'd0;
          fetch_theta     = 10'd0;
          if (steer_valid) begin
            offset       = bank[1:0] - steer_theta[1:0];
            fetch_target = {1'b1, offset};
            fetch_theta  = steer_theta + {7'd0, fetch_target};
            next_req[bank]  = ({1'b0, fetch_target} < LANES_WIDE) && (fetch_theta < 10'd256);
            next_lane[bank] = fetch_target;
            next_addr[bank] = {fetch_theta[7:2], steer_row[2:1]};
          end else if (steer1_valid) begin
            offset       = bank[1:0] - steer1_theta[1:0];
            fetch_target = {1'b0, offset};
            fetch_theta  = steer1_theta + {7'd0, fetch_target};
            next_req[bank]  = ({1'b0, fetch_target} < LANES_WIDE) && (fetch_theta < 10'd256);
            next_lane[bank] = fetch_target;
            next_addr[bank] = {fetch_theta[7:2], steer1_word};
          end
        end
      end

      always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
          steer_req_q <= 4'd0;
          for (stage = 0; stage < 4; stage = stage + 1)
            fetch_valid[stage] <= 4'd0;
        end else begin
          steer_req_q    <= next_req;
          fetch_valid[0] <= next_req;
          fetch_valid[1] <= fetch_valid[0];
          fetch_valid[2] <= fetch_valid[1];
          fetch_valid[3] <= fetch_valid[2];
        end
      end

      always @(posedge seq_clk) begin
        steer1_theta <= steer_theta;
        fetch_half <= {fetch_half[2:0], steer_valid ? steer_row[0] : steer1_half};
        for (bank = 0; bank < 4; bank = bank + 1) begin
          steer_addr_q[bank]     <= next_addr[bank];
          fetch_lane[bank][0]    <= next_lane[bank];
          fetch_lane[bank][1]    <= fetch_lane[bank][0];
          fetch_lane[bank][2]    <= fetch_lane[bank][1];
          fetch_lane[bank][3]    <= fetch_lane[bank][2];
        end
      end

      // PREFETCH BUFFERS
      for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_prefetch
        reg        load;
        reg [23:0] word;
        reg [23:0] element;
        wire       buffer_clk;

        always @(*) begin
          load = 1'b0;
          word = 24'd0;
          for (bank = 0; bank < 4; bank = bank + 1)
            if (fetch_valid[3][bank] && fetch_lane[bank][3] == lane) begin
              load = 1'b1;
              word = fetch_half[3] ? steer_rdata[bank][47:24] : steer_rdata[bank][23:0];
            end
        end

        doa_clock_gate u_gate (
          .clk         (seq_clk),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (buffer_clk)
        );

        always @(posedge buffer_clk)
          element <= word;

        assign lane_element[lane*24 +: 24] = element;
      end
    end
  endgenerate

  assign steer0_req = steer_req_q[0];
  assign steer1_req = steer_req_q[1];
  assign steer2_req = steer_req_q[2];
  assign steer3_req = steer_req_q[3];
  assign steer0_addr = steer_addr_q[0];
  assign steer1_addr = steer_addr_q[1];
  assign steer2_addr = steer_addr_q[2];
  assign steer3_addr = steer_addr_q[3];

endmodule
