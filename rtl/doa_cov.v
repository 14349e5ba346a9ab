// Covariance accumulation with one complex multiplier, forward-backward averaging and diagonal loading.
module doa_cov (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [23:0] loading,

    // INTAKE
    input  wire        queue_valid,
    input  wire [11:0] queue_seq,
    output wire        queue_pop,
    output wire        rd_req,
    output wire [4:0]  rd_beat,
    input  wire        rd_grant,
    input  wire [47:0] rd_data,

    // OUTPUT HAND-OFF
    input  wire        out_bank,
    input  wire        out_free,
    output wire        out_done,
    output wire [18:0] out_tag,

    // COVARIANCE BANKS
    output wire        ram0_req,
    output wire        ram0_we,
    output wire [5:0]  ram0_addr,
    output wire [63:0] ram0_wdata,
    input  wire [63:0] ram0_rdata,
    output wire        ram1_req,
    output wire        ram1_we,
    output wire [5:0]  ram1_addr,
    output wire [63:0] ram1_wdata,
    input  wire [63:0] ram1_rdata,

    output wire        idle
);

    localparam IDLE  = 0;
    localparam START = 1;
    localparam LOAD  = 2;
    localparam MAC   = 3;
    localparam DRAIN = 4;
    localparam FB    = 5;
    localparam DONE  = 6;

    // CONTROL STATE
    reg  [6:0]  state;            // one-hot
    reg         root_enable;
    reg  [1:0]  snapshot;
    reg         request;
    reg  [2:0]  request_beat;
    reg         pop;
    reg         done;

    reg         arrive1;
    reg         arrive2;
    reg  [2:0]  arrive1_beat;
    reg  [2:0]  arrive2_beat;
    reg  [7:0]  buffer_load;      // one-hot, beat whose data is on rd_data

    reg  [2:0]  row;
    reg  [2:0]  column;
    reg  [3:0]  subarray;
    reg  [3:0]  index_a;
    reg  [3:0]  index_b;

    reg         operand_valid;
    reg         operand_first;
    reg         operand_last;
    reg         operand_add;
    reg         operand_final;
    reg         partial_valid;
    reg         partial_first;
    reg         partial_last;
    reg         partial_add;
    reg         partial_final;
    reg         term_valid;
    reg         term_first;
    reg         term_last;
    reg         term_add;
    reg         term_final;
    reg         sum_valid;
    reg         sum_add;
    reg         sum_final;

    reg  [5:0]  read_entry;
    reg  [5:0]  write_entry;
    reg  [6:0]  fb_count;
    reg         capture_load;
    reg         wdata_load;

    reg         ram_req0;
    reg         ram_req1;
    reg         ram_we;
    reg  [5:0]  ram_addr;

    // GATED DATA
    reg  [23:0] loading_value;
    reg  [11:0] sequence_tag;
    reg         bank;
    reg  [23:0] operand_a;
    reg  [23:0] operand_b;
    reg  signed [17:0] ac_high;
    reg  signed [17:0] ac_low;
    reg  signed [17:0] bd_high;
    reg  signed [17:0] bd_low;
    reg  signed [17:0] bc_high;
    reg  signed [17:0] bc_low;
    reg  signed [17:0] ad_high;
    reg  signed [17:0] ad_low;
    reg  signed [24:0] term_re;
    reg  signed [24:0] term_im;
    reg  signed [27:0] acc_re;
    reg  signed [27:0] acc_im;
    reg  [63:0] read_word;
    reg  [63:0] ram_wdata;

    wire root_clk;
    wire config_clk;
    wire operand_clk;
    wire product_clk;
    wire term_clk;
    wire acc_clk;
    wire capture_clk;
    wire wdata_clk;

    // ROOT GATE
    // The unit wakes on a queued detection with a free output bank. The gate is held open
    // in reset so that gated flops also take their reset in a simulator that sees no reset
    // edge at time zero.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            root_enable <= 1'b1;
        else
            root_enable <= (queue_valid & out_free) | ~state[IDLE];
    end

    doa_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // SEQUENCER
    wire entry_end    = (subarray == 4'd8);
    wire row_end      = entry_end & (column == row);
    wire snapshot_end = row_end & (row == 3'd7);
    wire last_beat    = buffer_load[7];
    wire fb_end       = state[FB] & (fb_count == 7'd83);

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= 7'd1 << IDLE;
            snapshot     <= 2'd0;
            request      <= 1'b0;
            request_beat <= 3'd0;
            pop          <= 1'b0;
            done         <= 1'b0;
            row          <= 3'd0;
            column       <= 3'd0;
            subarray     <= 4'd0;
            index_a      <= 4'd0;
            index_b      <= 4'd0;
            fb_count     <= 7'd0;
        end else begin
            pop  <= 1'b0;
            done <= 1'b0;

            if (state[IDLE] && queue_valid && out_free)
                state <= 7'd1 << START;

            if (state[START]) begin
                state        <= 7'd1 << LOAD;
                snapshot     <= 2'd0;
                request      <= 1'b1;
                request_beat <= 3'd0;
            end

            // Snapshot load, a request repeats until it is granted.
            if (state[LOAD]) begin
                if (request && rd_grant) begin
                    if (request_beat == 3'd7)
                        request <= 1'b0;
                    request_beat <= request_beat + 3'd1;
                end
                if (last_beat) begin
                    state    <= 7'd1 << MAC;
                    row      <= 3'd0;
                    column   <= 3'd0;
                    subarray <= 4'd0;
                    index_a  <= 4'd0;
                    index_b  <= 4'd0;
                    pop      <= (snapshot == 2'd3);
                end
            end

            // Term issue, entries in address order
            if (state[MAC]) begin
                if (entry_end) begin
                    subarray <= 4'd0;
                    if (row_end) begin
                        row     <= row + 3'd1;
                        column  <= 3'd0;
                        index_a <= {1'b0, row} + 4'd1;
                        index_b <= 4'd0;
                    end else begin
                        column  <= column + 3'd1;
                        index_a <= {1'b0, row};
                        index_b <= {1'b0, column} + 4'd1;
                    end
                    if (snapshot_end) begin
                        snapshot <= snapshot + 2'd1;
                        if (snapshot == 2'd3) begin
                            state <= 7'd1 << DRAIN;
                        end else begin
                            state        <= 7'd1 << LOAD;
                            request      <= 1'b1;
                            request_beat <= 3'd0;
                        end
                    end
                end else begin
                    subarray <= subarray + 4'd1;
                    index_a  <= index_a + 4'd1;
                    index_b  <= index_b + 4'd1;
                end
            end

            if (state[DRAIN] && sum_valid && sum_final) begin
                state    <= 7'd1 << FB;
                fb_count <= 7'd0;
            end

            if (state[FB]) begin
                fb_count <= fb_count + 7'd1;
                if (fb_end) begin
                    state <= 7'd1 << DONE;
                    done  <= 1'b1;
                end
            end

            if (state[DONE])
                state <= 7'd1 << IDLE;
        end
    end

    // DETECTION SETTINGS
    doa_clock_gate u_config_gate (
        .clk         (root_clk),
        .enable      (state[START]),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            loading_value <= 24'd0;
            sequence_tag  <= 12'd0;
            bank          <= 1'b0;
        end else begin
            loading_value <= loading;
            sequence_tag  <= queue_seq;
            bank          <= out_bank;
        end
    end

    // SNAPSHOT ARRIVAL
    // Read data returns three cycles after a granted request. The last stage is one-hot
    // and opens the gate of the buffer word that takes the beat.
    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive1      <= 1'b0;
            arrive2      <= 1'b0;
            arrive1_beat <= 3'd0;
            arrive2_beat <= 3'd0;
            buffer_load  <= 8'd0;
        end else begin
            arrive1      <= request & rd_grant;
            arrive1_beat <= request_beat;
            arrive2      <= arrive1;
            arrive2_beat <= arrive1_beat;
            buffer_load  <= {7'd0, arrive2} << arrive2_beat;
        end
    end

    // SNAPSHOT BUFFER
    wire [23:0] channel [0:15];

    genvar beat;
    generate
        for (beat = 0; beat < 8; beat = beat + 1) begin : gen_buffer
            wire       buffer_clk;
            reg [47:0] pair;

            doa_clock_gate u_buffer_gate (
                .clk         (root_clk),
                .enable      (buffer_load[beat]),
                .test_enable (scan_en),
                .gated_clk   (buffer_clk)
            );

            always @(posedge buffer_clk) begin
                pair <= rd_data;
            end

            assign channel[2 * beat]     = pair[23:0];
            assign channel[2 * beat + 1] = pair[47:24];
        end
    endgenerate

    // PIPELINE FLAGS
    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last  <= 1'b0;
            operand_add   <= 1'b0;
            operand_final <= 1'b0;
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last  <= 1'b0;
            partial_add   <= 1'b0;
            partial_final <= 1'b0;
            term_valid    <= 1'b0;
            term_first    <= 1'b0;
            term_last     <= 1'b0;
            term_add      <= 1'b0;
            term_final    <= 1'b0;
            sum_valid     <= 1'b0;
            sum_add       <= 1'b0;
            sum_final     <= 1'b0;
        end else begin
            operand_valid <= state[MAC];
            operand_first <= (subarray == 4'd0);
            operand_last  <= entry_end;
            operand_add   <= (snapshot != 2'd0);
            operand_final <= state[MAC] & snapshot_end & (snapshot == 2'd3);

            partial_valid <= operand_valid;
            partial_first <= operand_first;
            partial_last  <= operand_last;
            partial_add   <= operand_add;
            partial_final <= operand_final;

            term_valid <= partial_valid;
            term_first <= partial_first;
            term_last  <= partial_last;
            term_add   <= partial_add;
            term_final <= partial_final;

            sum_valid <= term_valid & term_last;
            sum_add   <= term_add;
            sum_final <= term_final;
        end
    end

    // OPERANDS
    doa_clock_gate u_operand_gate (
        .clk         (root_clk),
        .enable      (state[MAC]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand_a <= channel[index_a];
        operand_b <= channel[index_b];
    end

    // PARTIAL PRODUCTS
    // x(m+i) * conj(x(m+j)) with x(m+i) = a + jb and x(m+j) = c + jd. The multiplier is split
    // over two stages: each product is formed here as two 12x6 halves, split on the bits of
    // c and d, and the halves are added in the next stage with the complex sum.
    wire signed [11:0] a = operand_a[11:0];
    wire signed [11:0] b = operand_a[23:12];
    wire signed [5:0]  c_high = operand_b[11:6];
    wire signed [6:0]  c_low  = {1'b0, operand_b[5:0]};
    wire signed [5:0]  d_high = operand_b[23:18];
    wire signed [6:0]  d_low  = {1'b0, operand_b[17:12]};

    doa_clock_gate u_product_gate (
        .clk         (root_clk),
        .enable      (operand_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        ac_high <= a * c_high;
        ac_low  <= a * c_low;
        bd_high <= b * d_high;
        bd_low  <= b * d_low;
        bc_high <= b * c_high;
        bc_low  <= b * c_low;
        ad_high <= a * d_high;
        ad_low  <= a * d_low;
    end

    // COMPLEX TERM
    wire signed [24:0] ac_high_ext = {{7{ac_high[17]}}, ac_high};
    wire signed [24:0] bd_high_ext = {{7{bd_high[17]}}, bd_high};
    wire signed [24:0] bc_high_ext = {{7{bc_high[17]}}, bc_high};
    wire signed [24:0] ad_high_ext = {{7{ad_high[17]}}, ad_high};
    wire signed [24:0] ac_low_ext  = {{7{ac_low[17]}}, ac_low};
    wire signed [24:0] bd_low_ext  = {{7{bd_low[17]}}, bd_low};
    wire signed [24:0] bc_low_ext  = {{7{bc_low[17]}}, bc_low};
    wire signed [24:0] ad_low_ext  = {{7{ad_low[17]}}, ad_low};
    wire signed [24:0] high_re     = ac_high_ext + bd_high_ext;
    wire signed [24:0] high_im     = bc_high_ext - ad_high_ext;

    doa_clock_gate u_term_gate (
        .clk         (root_clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    always @(posedge term_clk) begin
        term_re <= (high_re <<< 6) + ac_low_ext + bd_low_ext;
        term_im <= (high_im <<< 6) + bc_low_ext - ad_low_ext;
    end

    // ACCUMULATOR
    doa_clock_gate u_acc_gate (
        .clk         (root_clk),
        .enable      (term_valid),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    wire signed [27:0] term_re_ext = {{3{term_re[24]}}, term_re};
    wire signed [27:0] term_im_ext = {{3{term_im[24]}}, term_im};

    always @(posedge acc_clk) begin
        if (term_first) begin
            acc_re <= term_re_ext;
            acc_im <= term_im_ext;
        end else begin
            acc_re <= acc_re + term_re_ext;
            acc_im <= acc_im + term_im_ext;
        end
    end

    // FORWARD-BACKWARD PAIRS
    // Entry (i,j) and entry (7-j,7-i) share one result. A pair is read in phases 0 and 1
    // of its round, summed in phases 1 and 2 of the next round and written in its phases
    // 3 and 0. The first word lands in the write data register on the same edge that the
    // macro wrapper takes the previous pair's second write.
    wire [1:0] fb_phase = fb_count[1:0];
    wire [4:0] fb_round = fb_count[6:2];
    wire [4:0] fb_pair  = fb_phase[1] ? fb_round - 5'd1 : fb_round;

    reg  [11:0] pair;             // first and second address

    always @(*) begin
        case (fb_pair)
            5'd0:    pair = {6'd0, 6'd35};
            5'd1:    pair = {6'd1, 6'd34};
            5'd2:    pair = {6'd2, 6'd27};
            5'd3:    pair = {6'd3, 6'd33};
            5'd4:    pair = {6'd4, 6'd26};
            5'd5:    pair = {6'd5, 6'd20};
            5'd6:    pair = {6'd6, 6'd32};
            5'd7:    pair = {6'd7, 6'd25};
            5'd8:    pair = {6'd8, 6'd19};
            5'd9:    pair = {6'd9, 6'd14};
            5'd10:   pair = {6'd10, 6'd31};
            5'd11:   pair = {6'd11, 6'd24};
            5'd12:   pair = {6'd12, 6'd18};
            5'd13:   pair = {6'd13, 6'd13};
            5'd14:   pair = {6'd15, 6'd30};
            5'd15:   pair = {6'd16, 6'd23};
            5'd16:   pair = {6'd17, 6'd17};
            5'd17:   pair = {6'd21, 6'd29};
            5'd18:   pair = {6'd22, 6'd22};
            default: pair = {6'd28, 6'd28};
        endcase
    end

    wire [5:0] pair_first  = pair[11:6];
    wire [5:0] pair_second = pair[5:0];

    // The sum in phase 2 belongs to the pair of the previous round.
    wire [4:0] fb_sum_pair = fb_round - 5'd1;
    wire       fb_diagonal = (fb_sum_pair == 5'd0) | (fb_sum_pair == 5'd2) |
                             (fb_sum_pair == 5'd5) | (fb_sum_pair == 5'd9);

    wire fb_read_first   = state[FB] & (fb_phase == 2'd0) & (fb_round < 5'd20);
    wire fb_read_second  = state[FB] & (fb_phase == 2'd1) & (fb_round < 5'd20);
    wire fb_write_first  = state[FB] & (fb_phase == 2'd2) & (fb_round != 5'd0);
    wire fb_write_second = state[FB] & (fb_phase == 2'd3) & (fb_round != 5'd0);

    // BANK REQUESTS
    wire mac_read  = partial_valid & partial_first & partial_add;
    wire mac_write = sum_valid;
    wire any_read  = mac_read | fb_read_first | fb_read_second;
    wire any_write = mac_write | fb_write_first | fb_write_second;

    reg [5:0] next_address;

    always @(*) begin
        if (mac_read)
            next_address = read_entry;
        else if (mac_write)
            next_address = write_entry;
        else if (fb_read_first | fb_write_first)
            next_address = pair_first;
        else
            next_address = pair_second;
    end

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_req0    <= 1'b0;
            ram_req1    <= 1'b0;
            ram_we      <= 1'b0;
            ram_addr    <= 6'd0;
            read_entry  <= 6'd0;
            write_entry <= 6'd0;
            capture_load <= 1'b0;
            wdata_load   <= 1'b0;
        end else begin
            ram_req0 <= (any_read | any_write) & ~bank;
            ram_req1 <= (any_read | any_write) & bank;
            ram_we   <= any_write;
            if (any_read | any_write)
                ram_addr <= next_address;
            if (partial_valid & partial_first)
                read_entry <= (read_entry == 6'd35) ? 6'd0 : read_entry + 6'd1;
            if (mac_write)
                write_entry <= (write_entry == 6'd35) ? 6'd0 : write_entry + 6'd1;
            capture_load <= (partial_valid & partial_last) |
                            (state[FB] & ((fb_phase == 2'd3) | ((fb_phase == 2'd0) & (fb_round != 5'd0))));
            wdata_load   <= capture_load;
        end
    end

    // READ-MODIFY-WRITE DATA
    // The bank word is registered before the adders, so the long carry chains start
    // from a local flop and not from the capture flop at the macro pins.
    doa_clock_gate u_capture_gate (
        .clk         (root_clk),
        .enable      (capture_load),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        read_word <= bank ? ram1_rdata : ram0_rdata;
    end

    wire [31:0] old_re     = sum_add ? read_word[31:0] : 32'd0;
    wire [31:0] old_im     = sum_add ? read_word[63:32] : 32'd0;
    wire [31:0] acc_re_ext = {{4{acc_re[27]}}, acc_re};
    wire [31:0] acc_im_ext = {{4{acc_im[27]}}, acc_im};
    wire [31:0] diag_add   = fb_diagonal ? {8'd0, loading_value} : 32'd0;

    doa_clock_gate u_wdata_gate (
        .clk         (root_clk),
        .enable      (wdata_load),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        if (state[FB] && fb_phase == 2'd1) begin
            ram_wdata <= read_word;
        end else if (state[FB]) begin
            ram_wdata[31:0]  <= ram_wdata[31:0] + read_word[31:0] + diag_add;
            ram_wdata[63:32] <= ram_wdata[63:32] + read_word[63:32];
        end else begin
            ram_wdata[31:0]  <= old_re + acc_re_ext;
            ram_wdata[63:32] <= old_im + acc_im_ext;
        end
    end

    // OUTPUTS
    assign rd_req     = request;
    assign rd_beat    = {snapshot, request_beat};
    assign queue_pop  = pop;
    assign out_done   = done;
    assign out_tag    = {7'd0, sequence_tag};

    assign ram0_req   = ram_req0;
    assign ram0_we    = ram_we;
    assign ram0_addr  = ram_addr;
    assign ram0_wdata = ram_wdata;
    assign ram1_req   = ram_req1;
    assign ram1_we    = ram_we;
    assign ram1_addr  = ram_addr;
    assign ram1_wdata = ram_wdata;

    assign idle = state[IDLE];

endmodule
