// Request registers, clock gates, BIST port switch and read capture for one SRAM macro.
module doa_sram_control #(
    parameter ADDR_WIDTH = 8,
    parameter DATA_WIDTH = 48
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // FUNCTIONAL PORT
    input  wire                  req,
    input  wire                  we,
    input  wire [ADDR_WIDTH-1:0] addr,
    input  wire [DATA_WIDTH-1:0] wdata,
    output wire [DATA_WIDTH-1:0] rdata,

    // BIST PORT
    input  wire                  bist_mode,
    input  wire                  bist_req,
    input  wire                  bist_we,
    input  wire [7:0]            bist_addr,
    input  wire                  bist_bit,
    input  wire                  bist_check,
    output wire                  bist_active,
    output wire                  bist_fail,

    // MACRO PINS
    output wire                  macro_clk,
    output wire                  macro_men,
    output wire                  macro_wen,
    output wire                  macro_ren,
    output wire [ADDR_WIDTH-1:0] macro_addr,
    output wire [DATA_WIDTH-1:0] macro_din,
    output wire                  macro_bist_en,
    output wire                  macro_bist_men,
    output wire                  macro_bist_wen,
    output wire                  macro_bist_ren,
    output wire [ADDR_WIDTH-1:0] macro_bist_addr,
    output wire [DATA_WIDTH-1:0] macro_bist_din,
    input  wire [DATA_WIDTH-1:0] macro_dout
);

    localparam PORT_RUN   = 2'd0;
    localparam PORT_DRAIN = 2'd1;
    localparam PORT_HOLD  = 2'd2;

    // STATE
    reg  [1:0]            port_state;
    reg                   bist_en;         // drives A_BIST_EN
    reg                   func_access;     // drives A_MEN
    reg                   bist_access;     // drives A_BIST_MEN
    reg                   read_tail;
    reg                   check_macro;
    reg                   check_capture;
    reg                   check_compare;
    reg                   expect_capture;
    reg                   expect_compare;
    reg                   fail;

    reg                   write_q;
    reg  [ADDR_WIDTH-1:0] addr_q;
    reg  [DATA_WIDTH-1:0] wdata_q;
    reg                   bit_q;

    reg  [DATA_WIDTH-1:0] capture;

    wire control_clk;
    wire load_clk;
    wire capture_clk;

    // PORT SELECTION
    wire bist_in_range;

    generate
        if (ADDR_WIDTH < 8) begin : gen_short_range
            assign bist_in_range = ~|bist_addr[7:ADDR_WIDTH];
        end else begin : gen_full_range
            assign bist_in_range = 1'b1;
        end
    endgenerate

    wire port_settled = (port_state == PORT_RUN) & (bist_mode == bist_en);
    wire func_accept  = req & port_settled & ~bist_en;
    wire bist_accept  = bist_req & port_settled & bist_en & bist_in_range;

    // CLOCK GATES
    // The control gate also clocks the macro, so it stays open for the whole switch
    // sequence and for the compare cycle behind the last BIST read.
    wire control_enable = req | bist_req | func_access | bist_access | read_tail |
                          check_compare | ~port_settled;
    wire load_enable    = req | bist_req;

    doa_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    doa_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_enable),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    doa_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_tail),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // A_BIST_EN SWITCH
    // The drain cycle leaves both ports idle before the flip and the hold cycle after it.
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_state <= PORT_RUN;
            bist_en    <= 1'b0;
        end else begin
            case (port_state)
                PORT_RUN: begin
                    if (bist_mode != bist_en)
                        port_state <= PORT_DRAIN;
                end
                PORT_DRAIN: begin
                    port_state <= PORT_HOLD;
                    bist_en    <= ~bist_en;
                end
                default: begin
                    port_state <= PORT_RUN;
                end
            endcase
        end
    end

    assign bist_active = (port_state == PORT_RUN) & bist_en;

    // REQUEST REGISTERS
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            func_access <= 1'b0;
            bist_access <= 1'b0;
            read_tail   <= 1'b0;
        end else begin
            func_access <= func_accept;
            bist_access <= bist_accept;
            read_tail   <= (func_access | bist_access) & ~write_q;
        end
    end

    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            addr_q  <= {ADDR_WIDTH{1'b0}};
            wdata_q <= {DATA_WIDTH{1'b0}};
            bit_q   <= 1'b0;
        end else begin
            write_q <= bist_en ? bist_we : we;
            addr_q  <= bist_en ? bist_addr[ADDR_WIDTH-1:0] : addr;
            wdata_q <= wdata;
            bit_q   <= bist_bit;
        end
    end

    // READ CAPTURE
    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            capture <= {DATA_WIDTH{1'b0}};
        else
            capture <= macro_dout;
    end

    assign rdata = capture;

    // BIST COMPARE
    wire [DATA_WIDTH-1:0] bist_pattern_sent   = bit_q ? {(DATA_WIDTH/2){2'b10}} : {(DATA_WIDTH/2){2'b01}};
    wire [DATA_WIDTH-1:0] bist_pattern_compare = expect_compare ? {(DATA_WIDTH/2){2'b10}} : {(DATA_WIDTH/2){2'b01}};
    wire                  mismatch             = |(capture ^ bist_pattern_compare);

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_macro    <= 1'b0;
            check_capture  <= 1'b0;
            check_compare  <= 1'b0;
            expect_capture <= 1'b0;
            expect_compare <= 1'b0;
            fail           <= 1'b0;
        end else begin
            check_macro    <= bist_accept & bist_check & ~bist_we;
            check_capture  <= check_macro;
            check_compare  <= check_capture;
            expect_capture <= bit_q;
            expect_compare <= expect_capture;
            if (check_compare & mismatch)
                fail <= 1'b1;
        end
    end

    assign bist_fail = fail;

    // MACRO PINS
    // Scan shift opens every gate and loads random state, so both memory enables are
    // held low while scan_en is high to keep the macro idle across A_BIST_EN changes.
    assign macro_clk       = control_clk;
    assign macro_men       = func_access & ~scan_en;
    assign macro_wen       = write_q;
    assign macro_ren       = ~write_q;
    assign macro_addr      = addr_q;
    assign macro_din       = wdata_q;
    assign macro_bist_en   = bist_en;
    assign macro_bist_men  = bist_access & ~scan_en;
    assign macro_bist_wen  = write_q;
    assign macro_bist_ren  = ~write_q;
    assign macro_bist_addr = addr_q;
    assign macro_bist_din  = bist_pattern_sent;

    // SWITCH RULE CHECK
    // Neither port may access the macro in the cycle before or after A_BIST_EN changes.
    reg bist_en_last;
    reg access_last;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_last <= 1'b0;
            access_last  <= 1'b0;
        end else begin
            bist_en_last <= bist_en;
            access_last  <= macro_men | macro_bist_men;
            if (bist_en != bist_en_last)
                assert (!macro_men && !macro_bist_men && !access_last);
        end
    end

endmodule
