// March C- controller for the BIST ports of all twelve SRAM macros.
module doa_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_mode,

    // MACRO BIST PORTS
    output reg         bist_req,
    output reg         bist_we,
    output reg  [7:0]  bist_addr,
    output reg         bist_bit,
    output reg         bist_check,
    input  wire [11:0] bist_active,
    input  wire [11:0] bist_fail,

    // RESULT
    output reg         mbist_done,
    output reg         mbist_fail,
    output reg  [11:0] fail_map
);

    localparam TEST_IDLE  = 2'd0;
    localparam TEST_RUN   = 2'd1;
    localparam TEST_DRAIN = 2'd2;
    localparam TEST_DONE  = 2'd3;

    // The last compare sets bist_fail four cycles after its request, so the map
    // is sampled six cycles after it to leave a margin.
    localparam DRAIN_LAST = 3'd5;

    reg  [1:0] test_state;
    reg  [2:0] element;
    reg        phase;                 // second operation of a read-write pair
    reg  [2:0] drain_count;

    wire running = (test_state == TEST_RUN) | (test_state == TEST_DRAIN);
    wire test_clk;

    // ROOT GATE
    doa_clock_gate u_root_gate (
        .clk         (clk),
        .enable      ((bist_mode & ~mbist_done) | running),
        .test_enable (scan_en),
        .gated_clk   (test_clk)
    );

    // MARCH SEQUENCE
    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    wire       pair_element   = (element != 3'd0) & (element != 3'd5);
    wire       descending     = (element == 3'd3) | (element == 3'd4);
    wire       last_address   = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
    wire       element_end    = last_address & (phase | ~pair_element);
    wire       march_end      = element_end & (element == 3'd5);

    wire [2:0] next_element   = element_end ? element + 3'd1 : element;
    wire       next_phase     = pair_element & ~phase;
    wire       next_pair      = (next_element != 3'd0) & (next_element != 3'd5);
    wire       next_inverted  = (next_element == 3'd2) | (next_element == 3'd4);
    wire       next_write     = (next_element == 3'd0) | (next_pair & next_phase);
    wire       next_bit       = next_pair & (next_phase ^ next_inverted);
    wire       next_start_top = (next_element == 3'd3) | (next_element == 3'd4);

    reg  [7:0] next_addr;

    always @(*) begin
        if (next_phase)
            next_addr = bist_addr;
        else if (element_end)
            next_addr = next_start_top ? 8'd255 : 8'd0;
        else if (descending)
            next_addr = bist_addr - 8'd1;
        else
            next_addr = bist_addr + 8'd1;
    end

    // CONTROL
    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            test_state  <= TEST_IDLE;
            element     <= 3'd0;
            phase       <= 1'b0;
            drain_count <= 3'd0;
            bist_req    <= 1'b0;
            bist_we     <= 1'b0;
            bist_addr   <= 8'd0;
            bist_bit    <= 1'b0;
            bist_check  <= 1'b0;
            mbist_done  <= 1'b0;
            mbist_fail  <= 1'b0;
            fail_map    <= 12'd0;
        end else begin
            case (test_state)
                TEST_IDLE: begin
                    if (bist_mode & (&bist_active)) begin
                        test_state <= TEST_RUN;
                        element    <= 3'd0;
                        phase      <= 1'b0;
                        bist_req   <= 1'b1;
                        bist_we    <= 1'b1;
                        bist_addr  <= 8'd0;
                        bist_bit   <= 1'b0;
                        bist_check <= 1'b0;
                    end
                end
                TEST_RUN: begin
                    if (!bist_mode) begin
                        test_state <= TEST_IDLE;
                        bist_req   <= 1'b0;
                        bist_check <= 1'b0;
                    end else if (march_end) begin
                        test_state  <= TEST_DRAIN;
                        drain_count <= 3'd0;
                        bist_req    <= 1'b0;
                        bist_check  <= 1'b0;
                    end else begin
                        element    <= next_element;
                        phase      <= next_phase;
                        bist_we    <= next_write;
                        bist_addr  <= next_addr;
                        bist_bit   <= next_bit;
                        bist_check <= ~next_write;
                    end
                end
                TEST_DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_count == DRAIN_LAST) begin
                        test_state <= TEST_DONE;
                        mbist_done <= 1'b1;
                        mbist_fail <= |bist_fail;
                        fail_map   <= bist_fail;
                    end
                end
                default: begin
                end
            endcase
        end
    end

endmodule
