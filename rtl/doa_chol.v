// Cholesky factor sequencer with one real multiplier.
module doa_chol #(
  parameter PIVOT_FLOOR_LOG2 = 16    // pivots below 2^PIVOT_FLOOR_LOG2 (units 2^-28) are clamped
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  // input hand-off
  input  wire        in_bank,
  input  wire        in_full,
  input  wire [18:0] in_tag,
  output wire        in_done,
  // covariance banks
  output wire        cov0_req,
  output wire [5:0]  cov0_addr,
  input  wire [63:0] cov0_rdata,
  output wire        cov1_req,
  output wire [5:0]  cov1_addr,
  input  wire [63:0] cov1_rdata,
  // output hand-off
  input  wire        out_bank,
  input  wire        out_free,
  output wire        out_done,
  output wire [18:0] out_tag,
  // factor banks
  output wire        fact0_req,
  output wire        fact0_we,
  output wire [5:0]  fact0_addr,
  output wire [63:0] fact0_wdata,
  input  wire [63:0] fact0_rdata,
  output wire        fact1_req,
  output wire        fact1_we,
  output wire [5:0]  fact1_addr,
  output wire [63:0] fact1_wdata,
  input  wire [63:0] fact1_rdata,
  // status
  output wire        pivot_clamped,
  output wire        idle
);

  localparam [3:0] S_IDLE      = 4'd0;
  localparam [3:0] S_SCAN      = 4'd1;
  localparam [3:0] S_SCAN_WAIT = 4'd2;
  localparam [3:0] S_EXP       = 4'd3;
  localparam [3:0] S_DIAG      = 4'd4;
  localparam [3:0] S_DIAG_WAIT = 4'd5;
  localparam [3:0] S_PIVOT     = 4'd6;
  localparam [3:0] S_ROOT      = 4'd7;
  localparam [3:0] S_DWRITE    = 4'd8;
  localparam [3:0] S_ELEM      = 4'd9;
  localparam [3:0] S_GAP       = 4'd10;
  localparam [3:0] S_ELEM_WAIT = 4'd11;
  localparam [3:0] S_FINISH    = 4'd12;
  localparam [3:0] S_DONE      = 4'd13;

  localparam [2:0] OP_NONE  = 3'd0;
  localparam [2:0] OP_K1    = 3'd1;   // Lre_j * (Lre_i + Lim_i), to both parts
  localparam [2:0] OP_K2    = 3'd2;   // Lre_i * (Lre_j + Lim_j), to the imaginary part
  localparam [2:0] OP_K3    = 3'd3;   // Lim_i * (Lre_j - Lim_j), to the real part
  localparam [2:0] OP_SQ    = 3'd4;
  localparam [2:0] OP_SC_RE = 3'd5;
  localparam [2:0] OP_SC_IM = 3'd6;

  function [5:0] tri_base;
    input [2:0] row;
    begin
      case (row)
        3'd0: tri_base = 6'd0;
        3'd1: tri_base = 6'd1;
        3'd2: tri_base = 6'd3;
        3'd3: tri_base = 6'd6;
        3'd4: tri_base = 6'd10;
        3'd5: tri_base = 6'd15;
        3'd6: tri_base = 6'd21;
        default: tri_base = 6'd28;
      endcase
    end
  endfunction

  function [15:0] sat16;
    input [20:0] value;
    begin
      if (!value[20] && (|value[19:15]))
        sat16 = 16'h7fff;
      else if (value[20] && !(&value[19:15]))
        sat16 = 16'h8000;
      else
        sat16 = value[15:0];
    end
  endfunction

  // CLOCK GATES
  wire gclk;
  reg  root_en_q;
  wire operand_clk;
  wire acc_re_clk;
  wire acc_im_clk;
  wire li_clk;
  wire lj_clk;
  wire wdata_lo_clk;
  wire wdata_hi_clk;
  wire tag_clk;
  reg  op_load_q;
  reg  acc_re_en_q;
  reg  acc_im_en_q;
  reg  wdata_lo_en_q;
  reg  wdata_hi_en_q;
  reg  tag_en_q;
  reg  root_update_q;
  reg  [6:1] f_li;
  reg  [4:1] f_lj;

  doa_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  doa_clock_gate u_gate_operand (
    .clk         (gclk),
    .enable      (op_load_q),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  doa_clock_gate u_gate_acc_re (
    .clk         (gclk),
    .enable      (acc_re_en_q),
    .test_enable (scan_en),
    .gated_clk   (acc_re_clk)
  );

  doa_clock_gate u_gate_acc_im (
    .clk         (gclk),
    .enable      (acc_im_en_q),
    .test_enable (scan_en),
    .gated_clk   (acc_im_clk)
  );

  doa_clock_gate u_gate_li (
    .clk         (gclk),
    .enable      (f_li[4]),
    .test_enable (scan_en),
    .gated_clk   (li_clk)
  );

  doa_clock_gate u_gate_lj (
    .clk         (gclk),
    .enable      (f_lj[4]),
    .test_enable (scan_en),
    .gated_clk   (lj_clk)
  );

  doa_clock_gate u_gate_wdata_lo (
    .clk         (gclk),
    .enable      (wdata_lo_en_q),
    .test_enable (scan_en),
    .gated_clk   (wdata_lo_clk)
  );

  doa_clock_gate u_gate_wdata_hi (
    .clk         (gclk),
    .enable      (wdata_hi_en_q),
    .test_enable (scan_en),
    .gated_clk   (wdata_hi_clk)
  );

  doa_clock_gate u_gate_tag (
    .clk         (gclk),
    .enable      (tag_en_q),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  // SEQUENCER STATE
  reg  [3:0] state;
  reg  [2:0] row;
  reg  [2:0] col;
  reg  [2:0] slot;
  reg  [1:0] sub;
  reg  [2:0] gap;
  reg  [2:0] write_row;
  reg        pivot_flag;
  reg        in_done_q;
  reg        out_done_q;
  reg        pivot_clamped_q;

  reg  [3:0] state_d;
  reg  [2:0] row_d;
  reg  [2:0] col_d;
  reg  [2:0] slot_d;
  reg  [1:0] sub_d;
  reg  [2:0] gap_d;

  reg        cov_read;
  reg  [5:0] cov_read_addr;
  reg        read_scan;
  reg        read_bd;
  reg        read_bo;
  reg        fact_read;
  reg  [5:0] fact_read_addr;
  reg        read_li;
  reg        read_lj;
  reg        read_sq;

  // pipeline tags
  reg  [4:1] c_scan;
  reg  [4:1] c_bd;
  reg  [5:1] c_bo;
  reg  [6:1] f_last;
  reg  [5:1] f_sq;
  reg        scale_re;
  reg        scale_im;
  reg  [2:0] op1;
  reg  [2:0] op2;
  reg  [2:0] op3;
  reg        last1;
  reg        last2;
  reg        last3;
  reg        write_pending;

  wire       start_cond = in_full & out_free;
  wire       col_last_slot = (slot == col - 3'd1);
  wire       root_last;
  wire       drained = ~(|c_scan) & ~(|c_bd) & ~(|c_bo) & ~(|f_li) & ~(|f_lj) & ~(|f_sq)
                       & ~op_load_q & (op1 == OP_NONE) & (op2 == OP_NONE) & (op3 == OP_NONE)
                       & ~scale_re & ~scale_im & ~write_pending;

  always @(*) begin
    state_d = state;
    row_d = row;
    col_d = col;
    slot_d = slot;
    sub_d = sub;
    gap_d = gap;
    cov_read = 1'b0;
    cov_read_addr = 6'd0;
    read_scan = 1'b0;
    read_bd = 1'b0;
    read_bo = 1'b0;
    fact_read = 1'b0;
    fact_read_addr = 6'd0;
    read_li = 1'b0;
    read_lj = 1'b0;
    read_sq = 1'b0;
    case (state)
      S_IDLE: begin
        if (start_cond) begin
          state_d = S_SCAN;
          row_d = 3'd0;
        end
      end

      S_SCAN: begin
        cov_read = 1'b1;
        read_scan = 1'b1;
        cov_read_addr = tri_base(row) + {3'd0, row};
        row_d = row + 3'd1;
        if (row == 3'd7)
          state_d = S_SCAN_WAIT;
      end

      S_SCAN_WAIT: begin
        if (drained)
          state_d = S_EXP;
      end

      S_EXP: begin
        state_d = S_DIAG;
        col_d = 3'd0;
        slot_d = 3'd0;
        sub_d = 2'd0;
      end

      S_DIAG: begin
        if (sub == 2'd0) begin
          if (slot == 3'd0) begin
            cov_read = 1'b1;
            read_bd = 1'b1;
            cov_read_addr = tri_base(col) + {3'd0, col};
          end
          if (col != 3'd0) begin
            fact_read = 1'b1;
            read_sq = 1'b1;
            fact_read_addr = tri_base(col) + {3'd0, slot};
          end
          if (col == 3'd0 || col_last_slot)
            state_d = S_DIAG_WAIT;
          else
            sub_d = 2'd1;
        end else begin
          sub_d = 2'd0;
          slot_d = slot + 3'd1;
        end
      end

      S_DIAG_WAIT: begin
        if (drained)
          state_d = S_PIVOT;
      end

      S_PIVOT: begin
        state_d = S_ROOT;
      end

      S_ROOT: begin
        if (root_last)
          state_d = S_DWRITE;
      end

      S_DWRITE: begin
        if (col == 3'd7) begin
          state_d = S_FINISH;
        end else begin
          state_d = S_ELEM;
          row_d = col + 3'd1;
          slot_d = 3'd0;
          sub_d = 2'd0;
        end
      end

      S_ELEM: begin
        if (slot == 3'd0 && sub == 2'd0) begin
          cov_read = 1'b1;
          read_bo = 1'b1;
          cov_read_addr = tri_base(row) + {3'd0, col};
        end
        if (col == 3'd0) begin
          gap_d = 3'd1;
          state_d = (row == 3'd7) ? S_ELEM_WAIT : S_GAP;
        end else if (sub == 2'd0) begin
          fact_read = 1'b1;
          read_lj = 1'b1;
          fact_read_addr = tri_base(col) + {3'd0, slot};
          sub_d = 2'd1;
        end else if (sub == 2'd1) begin
          fact_read = 1'b1;
          read_li = 1'b1;
          fact_read_addr = tri_base(row) + {3'd0, slot};
          if (col_last_slot) begin
            gap_d = 3'd6;
            state_d = (row == 3'd7) ? S_ELEM_WAIT : S_GAP;
          end else begin
            sub_d = 2'd2;
          end
        end else begin
          sub_d = 2'd0;
          slot_d = slot + 3'd1;
        end
      end

      // The next element starts while this one is still being scaled. Its B
      // value reaches the accumulators just after both scale operands have
      // left them, and its first product follows the second scale operand.
      S_GAP: begin
        gap_d = gap - 3'd1;
        if (gap == 3'd1) begin
          state_d = S_ELEM;
          row_d = row + 3'd1;
          slot_d = 3'd0;
          sub_d = 2'd0;
        end
      end

      S_ELEM_WAIT: begin
        if (drained) begin
          state_d = S_DIAG;
          col_d = col + 3'd1;
          slot_d = 3'd0;
          sub_d = 2'd0;
        end
      end

      // The last write reaches the macro before the bank is handed on.
      S_FINISH: begin
        state_d = S_DONE;
      end

      S_DONE: begin
        state_d = S_IDLE;
      end

      default: begin
        state_d = S_IDLE;
      end
    endcase
  end

  wire start_go = (state == S_IDLE) & start_cond;

  // ROOT ENABLE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_en_q <= 1'b0;
    end else begin
      root_en_q <= (state_d != S_IDLE);
    end
  end

  // SEQUENCER REGISTERS
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      row <= 3'd0;
      col <= 3'd0;
      slot <= 3'd0;
      sub <= 2'd0;
      gap <= 3'd0;
      in_done_q <= 1'b0;
      out_done_q <= 1'b0;
      pivot_clamped_q <= 1'b0;
    end else begin
      state <= state_d;
      row <= row_d;
      col <= col_d;
      slot <= slot_d;
      sub <= sub_d;
      gap <= gap_d;
      in_done_q <= (state == S_DIAG_WAIT) & (state_d == S_PIVOT) & (col == 3'd7);
      out_done_q <= (state_d == S_DONE);
      pivot_clamped_q <= (state_d == S_DONE) & pivot_flag;
    end
  end

  // READ PIPELINES
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c_scan <= 4'd0;
      c_bd <= 4'd0;
      c_bo <= 5'd0;
      f_li <= 6'd0;
      f_lj <= 4'd0;
      f_last <= 6'd0;
      f_sq <= 5'd0;
    end else begin
      c_scan <= {c_scan[3:1], read_scan};
      c_bd <= {c_bd[3:1], read_bd};
      c_bo <= {c_bo[4:1], read_bo};
      f_li <= {f_li[5:1], read_li};
      f_lj <= {f_lj[3:1], read_lj};
      f_last <= {f_last[5:1], read_li & col_last_slot};
      f_sq <= {f_sq[4:1], read_sq};
    end
  end

  // MEMORY REQUESTS
  reg        cov0_req_q;
  reg        cov1_req_q;
  reg  [5:0] cov_addr_q;
  reg        fact0_req_q;
  reg        fact1_req_q;
  reg        fact0_we_q;
  reg        fact1_we_q;
  reg  [5:0] fact_addr_q;

  // An element write that meets a read waits for the next free cycle. The
  // reads of an element leave one cycle in three free, so a write waits at
  // most two cycles, and elements with reads start at least eight apart.
  wire       write_elem_want = write_pending | (op3 == OP_SC_IM);
  wire       write_diag = (state == S_DWRITE);
  wire       write_elem = write_elem_want & ~fact_read & ~write_diag;
  wire       fact_any = fact_read | write_diag | write_elem;
  reg  [5:0] fact_addr_d;

  always @(*) begin
    if (fact_read)
      fact_addr_d = fact_read_addr;
    else if (write_diag)
      fact_addr_d = tri_base(col) + {3'd0, col};
    else
      fact_addr_d = tri_base(write_row) + {3'd0, col};
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cov0_req_q <= 1'b0;
      cov1_req_q <= 1'b0;
      cov_addr_q <= 6'd0;
      fact0_req_q <= 1'b0;
      fact1_req_q <= 1'b0;
      fact0_we_q <= 1'b0;
      fact1_we_q <= 1'b0;
      fact_addr_q <= 6'd0;
      write_pending <= 1'b0;
      write_row <= 3'd0;
    end else begin
      cov0_req_q <= cov_read & ~in_bank;
      cov1_req_q <= cov_read & in_bank;
      if (cov_read)
        cov_addr_q <= cov_read_addr;
      fact0_req_q <= fact_any & ~out_bank;
      fact1_req_q <= fact_any & out_bank;
      fact0_we_q <= (write_diag | write_elem) & ~out_bank;
      fact1_we_q <= (write_diag | write_elem) & out_bank;
      if (fact_any)
        fact_addr_q <= fact_addr_d;
      write_pending <= write_elem_want & ~write_elem;
      assert (!(write_pending && op3 == OP_SC_IM));
      if (write_diag)
        write_row <= col + 3'd1;
      else if (write_elem)
        write_row <= write_row + 3'd1;
    end
  end

  assign cov0_req = cov0_req_q;
  assign cov1_req = cov1_req_q;
  assign cov0_addr = cov_addr_q;
  assign cov1_addr = cov_addr_q;

  wire [63:0] cov_rdata = in_bank ? cov1_rdata : cov0_rdata;
  wire [63:0] fact_rdata = out_bank ? fact1_rdata : fact0_rdata;

  // OPERATION PIPELINE
  reg  [2:0] op_load_kind;
  wire       scale_trigger = ((op3 == OP_K2) & last3) | (c_bo[4] & (col == 3'd0));

  always @(*) begin
    if (f_li[4])
      op_load_kind = OP_K1;
    else if (f_li[5])
      op_load_kind = OP_K3;
    else if (f_li[6])
      op_load_kind = OP_K2;
    else if (f_sq[4] | f_sq[5])
      op_load_kind = OP_SQ;
    else if (scale_re)
      op_load_kind = OP_SC_RE;
    else if (scale_im)
      op_load_kind = OP_SC_IM;
    else
      op_load_kind = OP_NONE;
  end

  reg ov1;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scale_re <= 1'b0;
      scale_im <= 1'b0;
      op_load_q <= 1'b0;
      ov1 <= 1'b0;
      op1 <= OP_NONE;
      op2 <= OP_NONE;
      op3 <= OP_NONE;
      last1 <= 1'b0;
      last2 <= 1'b0;
      last3 <= 1'b0;
    end else begin
      scale_re <= scale_trigger;
      scale_im <= scale_re;
      op_load_q <= f_li[3] | f_li[4] | f_li[5] | f_sq[3] | f_sq[4] | scale_trigger | scale_re;
      ov1 <= op_load_q;
      op1 <= op_load_kind;
      op2 <= op1;
      op3 <= op2;
      last1 <= f_li[6] & f_last[6];
      last2 <= last1;
      last3 <= last2;
    end
  end

  // ENABLE FLOPS
  wire root_search_d = (state_d == S_PIVOT) | (state_d == S_ROOT);
  wire root_search = (state == S_PIVOT) | (state == S_ROOT);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re_en_q <= 1'b0;
      acc_im_en_q <= 1'b0;
      wdata_lo_en_q <= 1'b0;
      wdata_hi_en_q <= 1'b0;
      tag_en_q <= 1'b0;
      root_update_q <= 1'b0;
    end else begin
      acc_re_en_q <= start_go | c_scan[3] | c_bd[3] | c_bo[3]
                     | (op2 == OP_K1) | (op2 == OP_K3) | (op2 == OP_SQ) | root_search_d;
      acc_im_en_q <= c_bo[4] | (op2 == OP_K1) | (op2 == OP_K2) | root_search_d;
      wdata_lo_en_q <= (op2 == OP_SC_RE) | (state_d == S_DWRITE);
      wdata_hi_en_q <= (op2 == OP_SC_IM) | (state_d == S_DWRITE);
      tag_en_q <= start_go | (state_d == S_EXP);
      root_update_q <= root_search_d;
    end
  end

  // BLOCK EXPONENT AND TAG
  reg  [11:0] seq_q;
  reg  [4:0]  exp_q;
  reg  [34:0] acc_re;
  reg  [34:0] acc_im;
  reg  [4:0]  lead_zeros;
  integer     n;

  always @(*) begin
    lead_zeros = 5'd30;
    for (n = 0; n < 31; n = n + 1) begin
      if (acc_re[n])
        lead_zeros = 5'd30 - n[4:0];
    end
  end

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_q <= 12'd0;
      exp_q <= 5'd0;
    end else if (state == S_EXP) begin
      exp_q <= lead_zeros;
    end else begin
      seq_q <= in_tag[11:0];
    end
  end

  // PIVOT
  wire        pivot_low = acc_re[34] | ~(|acc_re[33:PIVOT_FLOOR_LOG2]);
  wire [27:0] pivot_value = pivot_low ? (28'd1 << PIVOT_FLOOR_LOG2) : acc_re[27:0];
  reg  [2:0]  pair_zeros;
  reg  [2:0]  shift_pairs;
  integer     p;

  always @(*) begin
    pair_zeros = 3'd7;
    for (p = 0; p < 8; p = p + 1) begin
      if (|pivot_value[2*p+12 +: 2])
        pair_zeros = 3'd7 - p[2:0];
    end
  end

  wire [27:0] pivot_shifted = pivot_value << {pair_zeros, 1'b0};

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pairs <= 3'd0;
    end else if (state == S_PIVOT) begin
      shift_pairs <= pair_zeros;
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_flag <= 1'b0;
    end else if (start_go) begin
      pivot_flag <= 1'b0;
    end else if (state == S_PIVOT && pivot_low) begin
      pivot_flag <= 1'b1;
    end
  end

  // WORKING SCALE
  wire [31:0] cov_part = c_bo[5] ? cov_rdata[63:32] : cov_rdata[31:0];
  wire [31:0] cov_shifted = cov_part << exp_q;
  wire [34:0] scaled = {{6{cov_shifted[31]}}, cov_shifted[31:3]};

  // ACCUMULATORS
  wire [33:0] product;
  wire [34:0] addend = {product[33], product};
  wire [32:0] remainder_next;
  wire [31:0] subtrahend_next;

  always @(posedge acc_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= 35'd0;
    end else if (state == S_SCAN && row == 3'd0) begin
      acc_re <= 35'd0;
    end else if (c_scan[4]) begin
      acc_re <= acc_re | {4'd0, cov_rdata[30:0]};
    end else if (c_bd[4] | c_bo[4]) begin
      acc_re <= scaled;
    end else if (root_search) begin
      acc_re <= {2'd0, remainder_next};
    end else if (op3 == OP_K3) begin
      acc_re <= acc_re + addend;
    end else begin
      acc_re <= acc_re - addend;
    end
  end

  always @(posedge acc_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_im <= 35'd0;
    end else if (c_bo[5]) begin
      acc_im <= scaled;
    end else if (root_search) begin
      acc_im <= {3'd0, subtrahend_next};
    end else if (op3 == OP_K2) begin
      acc_im <= acc_im + addend;
    end else begin
      acc_im <= acc_im - addend;
    end
  end

  // ROW REGISTERS
  // L(j,k) is read first and held whole. L(i,k) feeds two products straight
  // from the read data, so only its real part is kept for the third.
  reg  [15:0] li_re_q;
  reg  [31:0] lj_q;

  always @(posedge li_clk or negedge rst_n) begin
    if (!rst_n) begin
      li_re_q <= 16'd0;
    end else begin
      li_re_q <= fact_rdata[15:0];
    end
  end

  always @(posedge lj_clk or negedge rst_n) begin
    if (!rst_n) begin
      lj_q <= 32'd0;
    end else begin
      lj_q <= fact_rdata[31:0];
    end
  end

  // FIRST ROUNDING
  // The scale operand u is taken straight from the accumulator.
  wire [34:0] scale_source = scale_im ? acc_im : acc_re;
  wire [41:0] scale_wide = $signed({scale_source, 7'd0}) >>> (3'd7 - shift_pairs);
  wire [28:0] scale_round = {scale_wide[41], scale_wide[41:14]} + {28'd0, scale_wide[13]};
  reg  [15:0] scale_u;

  always @(*) begin
    if (!scale_round[28] && (|scale_round[27:15]))
      scale_u = 16'h7fff;
    else if (scale_round[28] && !(&scale_round[27:15]))
      scale_u = 16'h8000;
    else
      scale_u = scale_round[15:0];
  end

  // OPERANDS
  wire [15:0] root;
  reg  [15:0] pre_x;
  reg  [15:0] pre_y;
  reg         pre_sub;
  reg  [16:0] opb_d;
  reg  [16:0] opa_q;
  reg  [16:0] opb_q;

  always @(*) begin
    pre_x = fact_rdata[15:0];
    pre_y = 16'd0;
    pre_sub = 1'b0;
    opb_d = {fact_rdata[15], fact_rdata[15:0]};
    if (f_li[4]) begin
      pre_y = fact_rdata[31:16];
      opb_d = {lj_q[15], lj_q[15:0]};
    end else if (f_li[5]) begin
      pre_x = lj_q[15:0];
      pre_y = lj_q[31:16];
      pre_sub = 1'b1;
      opb_d = {fact_rdata[31], fact_rdata[31:16]};
    end else if (f_li[6]) begin
      pre_x = lj_q[15:0];
      pre_y = lj_q[31:16];
      opb_d = {li_re_q[15], li_re_q[15:0]};
    end else if (f_sq[5]) begin
      pre_x = fact_rdata[31:16];
      opb_d = {fact_rdata[31], fact_rdata[31:16]};
    end else if (scale_re | scale_im) begin
      opb_d = {1'b0, root};
    end
  end

  wire [16:0] pre_sum = pre_sub ? ({pre_x[15], pre_x} - {pre_y[15], pre_y})
                                : ({pre_x[15], pre_x} + {pre_y[15], pre_y});

  always @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      opa_q <= 17'd0;
      opb_q <= 17'd0;
    end else begin
      opa_q <= (scale_re | scale_im) ? {scale_u[15], scale_u} : pre_sum;
      opb_q <= opb_d;
    end
  end

  // MULTIPLIER AND ROOT SEARCH
  doa_chol_mult u_mult (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (ov1),
    .a       (opa_q),
    .b       (opb_q),
    .product (product)
  );

  doa_chol_rsqrt u_rsqrt (
    .clk             (gclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (root_update_q),
    .start           (state == S_PIVOT),
    .norm            (pivot_shifted[27:12]),
    .remainder       (acc_re[32:0]),
    .subtrahend      (acc_im[31:0]),
    .remainder_next  (remainder_next),
    .subtrahend_next (subtrahend_next),
    .root            (root),
    .last            (root_last)
  );

  // SECOND ROUNDING AND WRITE DATA
  wire [15:0] factor_value = sat16({{2{product[33]}}, product[33:15]} + {20'd0, product[14]});
  reg  [15:0] wdata_lo;
  reg  [15:0] wdata_hi;

  always @(posedge wdata_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_lo <= 16'd0;
    end else if (state == S_DWRITE) begin
      wdata_lo <= root;
    end else begin
      wdata_lo <= factor_value;
    end
  end

  always @(posedge wdata_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_hi <= 16'd0;
    end else if (state == S_DWRITE) begin
      wdata_hi <= {13'd0, shift_pairs};
    end else begin
      wdata_hi <= factor_value;
    end
  end

  // OUTPUTS
  assign fact0_req = fact0_req_q;
  assign fact1_req = fact1_req_q;
  assign fact0_we = fact0_we_q;
  assign fact1_we = fact1_we_q;
  assign fact0_addr = fact_addr_q;
  assign fact1_addr = fact_addr_q;
  assign fact0_wdata = {32'd0, wdata_hi, wdata_lo};
  assign fact1_wdata = {32'd0, wdata_hi, wdata_lo};
  assign in_done = in_done_q;
  assign out_done = out_done_q;
  assign out_tag = {1'b0, pivot_flag, exp_q, seq_q};
  assign pivot_clamped = pivot_clamped_q;
  assign idle = (state == S_IDLE) & ~root_en_q;

  wire unused_bits = &{1'b0, in_tag[18:12], fact_rdata[63:32], pivot_shifted[11:0], cov_shifted[2:0],
                       scale_wide[12:0]};

endmodule
