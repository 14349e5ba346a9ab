// Peak search over one spectrum bank, keeping the four deepest minima below the threshold.
module doa_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] threshold,

    // INPUT HAND-OFF
    input  wire        in_bank,
    input  wire        in_full,
    input  wire [18:0] in_tag,
    output wire        in_done,

    // SPECTRUM BANKS
    output wire        spec0_req,
    output wire [7:0]  spec0_addr,
    input  wire [31:0] spec0_rdata,
    output wire        spec1_req,
    output wire [7:0]  spec1_addr,
    input  wire [31:0] spec1_rdata,

    // RESULTS
    output wire        res_valid,
    input  wire        res_ready,
    output wire [63:0] res_data,
    output wire        res_last,

    output wire        idle
);

    localparam IDLE   = 0;
    localparam START  = 1;
    localparam SCAN   = 2;
    localparam OUTPUT = 3;

    // CONTROL STATE
    reg  [3:0]  state;            // one-hot
    reg         root_enable;
    reg  [8:0]  issue_count;
    reg         ram_req0;
    reg         ram_req1;
    reg  [7:0]  ram_addr;
    reg  [1:0]  arrive;           // reads on their way back
    reg         window_load;      // data or the end marker enters the window
    reg         arrive_now;       // the word on rdata belongs to the window shift
    reg  [7:0]  arrival_bin;
    reg         newest_valid;
    reg         evaluate;
    reg  [7:0]  evaluate_bin;
    reg  [1:0]  finish;           // bin 255 at its compare, then at its list shift
    reg         candidate_valid;
    reg         insert;
    reg  [3:0]  place;            // list entries that stay ahead of the new one
    reg  [3:0]  list_valid;       // thermometer, list sorted by value
    reg  [3:0]  sent;
    reg         last_loaded;
    reg         done;
    reg         result_valid;
    reg         result_last;

    // GATED DATA
    reg  [31:0] threshold_value;
    reg  [18:0] tag;
    reg         bank;
    reg  [31:0] newest;
    reg  [31:0] center;
    reg  [31:0] oldest;
    reg  [31:0] candidate_value;
    reg  [7:0]  candidate_bin;
    reg  [31:0] insert_value;
    reg  [7:0]  insert_bin;
    reg  [31:0] list_value [0:3];
    reg  [7:0]  list_bin   [0:3];
    reg  [63:0] result_data;

    wire root_clk;
    wire config_clk;
    wire window_clk;
    wire candidate_clk;
    wire insert_clk;
    wire list_clk;
    wire result_clk;

    // ROOT GATE
    // Held open in reset so that gated flops also take their reset in a simulator that
    // sees no reset edge at time zero.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            root_enable <= 1'b1;
        else
            root_enable <= in_full | ~state[IDLE];
    end

    doa_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // DETECTION SETTINGS
    doa_clock_gate u_config_gate (
        .clk         (root_clk),
        .enable      (state[START]),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_value <= 32'd0;
            tag             <= 19'd0;
            bank            <= 1'b0;
        end else begin
            threshold_value <= threshold;
            tag             <= in_tag;
            bank            <= in_bank;
        end
    end

    // SPECTRUM READS
    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_count <= 9'd0;
            ram_req0    <= 1'b0;
            ram_req1    <= 1'b0;
            ram_addr    <= 8'd0;
        end else begin
            ram_req0 <= 1'b0;
            ram_req1 <= 1'b0;
            if (state[START])
                issue_count <= 9'd0;
            if (state[SCAN] && !issue_count[8]) begin
                ram_req0    <= ~bank;
                ram_req1    <= bank;
                ram_addr    <= issue_count[7:0];
                issue_count <= issue_count + 9'd1;
            end
        end
    end

    // WINDOW CONTROL
    // Words return three cycles after their request. One extra shift after bin 255 brings
    // the last bin to the center with no right neighbour.
    wire last_arrival = arrive_now & (arrival_bin == 8'd255);

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive       <= 2'd0;
            arrive_now   <= 1'b0;
            window_load  <= 1'b0;
            arrival_bin  <= 8'd0;
            newest_valid <= 1'b0;
            evaluate     <= 1'b0;
            evaluate_bin <= 8'd0;
            finish       <= 2'd0;
        end else begin
            arrive      <= {arrive[0], ram_req0 | ram_req1};
            arrive_now  <= arrive[1];
            window_load <= arrive[1] | last_arrival;
            if (arrive_now)
                arrival_bin <= arrival_bin + 8'd1;
            if (window_load)
                newest_valid <= arrive_now;
            evaluate <= window_load & newest_valid;
            if (evaluate)
                evaluate_bin <= evaluate_bin + 8'd1;
            finish <= {finish[0], evaluate & (evaluate_bin == 8'd255)};
            if (state[START]) begin
                arrival_bin  <= 8'd0;
                newest_valid <= 1'b0;
                evaluate_bin <= 8'd0;
            end
        end
    end

    // FOLD AND WINDOW
    // Saturated and zero words pass unchanged, others get the block exponent back.
    wire [31:0] word    = bank ? spec1_rdata : spec0_rdata;
    wire        special = (word == 32'h0000_0000) | (word == 32'hFFFF_FFFF);
    wire [31:0] folded  = special ? word : {word[31:24] + {3'd0, tag[16:12]}, word[23:0]};

    doa_clock_gate u_window_gate (
        .clk         (root_clk),
        .enable      (window_load),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        newest <= folded;
        center <= newest;
        oldest <= center;
    end

    // LOCAL MINIMUM TEST
    wire below_threshold = center < threshold_value;
    wire left_ok         = (evaluate_bin == 8'd0) | (center < oldest);
    wire right_ok        = ~newest_valid | (center <= newest);
    wire is_peak         = below_threshold & left_ok & right_ok;

    doa_clock_gate u_candidate_gate (
        .clk         (root_clk),
        .enable      (evaluate),
        .test_enable (scan_en),
        .gated_clk   (candidate_clk)
    );

    always @(posedge candidate_clk) begin
        candidate_value <= center;
        candidate_bin   <= evaluate_bin;
    end

    // SORTED INSERTION
    // Candidates arrive in bin order, so an equal value already in the list stays ahead.
    // The place is found in one cycle and the list is shifted in the next. Two candidates
    // are at least two bins apart, so a compare always sees the list after the previous shift.
    wire [3:0] not_after;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : gen_compare
            assign not_after[position] = list_valid[position] & (list_value[position] <= candidate_value);
        end
    endgenerate

    doa_clock_gate u_insert_gate (
        .clk         (root_clk),
        .enable      (candidate_valid),
        .test_enable (scan_en),
        .gated_clk   (insert_clk)
    );

    always @(posedge insert_clk) begin
        insert_value <= candidate_value;
        insert_bin   <= candidate_bin;
    end

    doa_clock_gate u_list_gate (
        .clk         (root_clk),
        .enable      (insert),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    always @(posedge list_clk) begin
        if (!place[0]) begin
            list_value[0] <= insert_value;
            list_bin[0]   <= insert_bin;
        end
        if (!place[1]) begin
            list_value[1] <= place[0] ? insert_value : list_value[0];
            list_bin[1]   <= place[0] ? insert_bin : list_bin[0];
        end
        if (!place[2]) begin
            list_value[2] <= place[1] ? insert_value : list_value[1];
            list_bin[2]   <= place[1] ? insert_bin : list_bin[1];
        end
        if (!place[3]) begin
            list_value[3] <= place[2] ? insert_value : list_value[2];
            list_bin[3]   <= place[2] ? insert_bin : list_bin[2];
        end
    end

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            insert          <= 1'b0;
            place           <= 4'd0;
            list_valid      <= 4'd0;
        end else begin
            candidate_valid <= evaluate & is_peak;
            insert          <= candidate_valid & ~not_after[3];
            place           <= not_after;
            if (state[START])
                list_valid <= 4'd0;
            else if (insert)
                list_valid <= {list_valid[2:0], 1'b1};
        end
    end

    // OUTPUT ORDER
    // Words leave in bin order, the lowest unsent bin first.
    wire [3:0] pending = list_valid & ~sent;

    wire       low_pick  = pending[0] & (~pending[1] | (list_bin[0] < list_bin[1])) ? 1'b0 : 1'b1;
    wire       high_pick = pending[2] & (~pending[3] | (list_bin[2] < list_bin[3])) ? 1'b0 : 1'b1;
    wire       low_any   = pending[0] | pending[1];
    wire       high_any  = pending[2] | pending[3];
    wire [7:0] low_bin   = low_pick ? list_bin[1] : list_bin[0];
    wire [7:0] high_bin  = high_pick ? list_bin[3] : list_bin[2];
    wire [1:0] pick      = low_any & (~high_any | (low_bin < high_bin)) ? {1'b0, low_pick} : {1'b1, high_pick};

    wire [3:0] pick_mask = 4'd1 << pick;
    wire       pick_last = ((pending & ~pick_mask) == 4'd0);

    wire [2:0] count = list_valid[3] ? 3'd4 :
                       list_valid[2] ? 3'd3 :
                       list_valid[1] ? 3'd2 :
                       list_valid[0] ? 3'd1 : 3'd0;

    wire [63:0] peak_word  = {tag[11:0], 2'b00, tag[18], tag[17], count, 5'd0, list_bin[pick], list_value[pick]};
    wire [63:0] empty_word = {tag[11:0], 2'b00, tag[18], tag[17], 3'd0, 5'd0, 8'd0, 32'd0};

    // SEQUENCE
    wire result_free = ~result_valid | res_ready;

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= 4'd1 << IDLE;
            sent         <= 4'd0;
            last_loaded  <= 1'b0;
            done         <= 1'b0;
            result_valid <= 1'b0;
            result_last  <= 1'b0;
        end else begin
            done <= 1'b0;

            if (state[IDLE] && in_full)
                state <= 4'd1 << START;

            if (state[START]) begin
                state       <= 4'd1 << SCAN;
                sent        <= 4'd0;
                last_loaded <= 1'b0;
            end

            // The bank is released as soon as the last candidate is in the list.
            if (state[SCAN] && finish[1]) begin
                state <= 4'd1 << OUTPUT;
                done  <= 1'b1;
            end

            if (state[OUTPUT] && result_free) begin
                if (!last_loaded) begin
                    result_valid <= 1'b1;
                    if (list_valid[0]) begin
                        result_last <= pick_last;
                        last_loaded <= pick_last;
                        sent        <= sent | pick_mask;
                    end else begin
                        result_last <= 1'b1;
                        last_loaded <= 1'b1;
                    end
                end else begin
                    result_valid <= 1'b0;
                    state        <= 4'd1 << IDLE;
                end
            end
        end
    end

    // RESULT WORD
    // Only read while res_valid is high.
    doa_clock_gate u_result_gate (
        .clk         (root_clk),
        .enable      (state[OUTPUT]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        if (result_free && !last_loaded)
            result_data <= list_valid[0] ? peak_word : empty_word;
    end

    // OUTPUTS
    assign spec0_req  = ram_req0;
    assign spec0_addr = ram_addr;
    assign spec1_req  = ram_req1;
    assign spec1_addr = ram_addr;
    assign in_done    = done;
    assign res_valid  = result_valid;
    assign res_data   = result_data;
    assign res_last   = result_last;
    assign idle       = state[IDLE];

endmodule
