// Wrapper of the 256x32 single-port SRAM macro with its BIST port.
module doa_sram_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // FUNCTIONAL PORT
    input  wire        req,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata,

    // BIST PORT
    input  wire        bist_mode,
    input  wire        bist_req,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire        bist_bit,
    input  wire        bist_check,
    output wire        bist_active,
    output wire        bist_fail
);

    wire        macro_clk;
    wire        macro_men;
    wire        macro_wen;
    wire        macro_ren;
    wire [7:0]  macro_addr;
    wire [31:0] macro_din;
    wire        macro_bist_en;
    wire        macro_bist_men;
    wire        macro_bist_wen;
    wire        macro_bist_ren;
    wire [7:0]  macro_bist_addr;
    wire [31:0] macro_bist_din;
    wire [31:0] macro_dout;

    // CONTROL
    doa_sram_control #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (32)
    ) u_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .req             (req),
        .we              (we),
        .addr            (addr),
        .wdata           (wdata),
        .rdata           (rdata),
        .bist_mode       (bist_mode),
        .bist_req        (bist_req),
        .bist_we         (bist_we),
        .bist_addr       (bist_addr),
        .bist_bit        (bist_bit),
        .bist_check      (bist_check),
        .bist_active     (bist_active),
        .bist_fail       (bist_fail),
        .macro_clk       (macro_clk),
        .macro_men       (macro_men),
        .macro_wen       (macro_wen),
        .macro_ren       (macro_ren),
        .macro_addr      (macro_addr),
        .macro_din       (macro_din),
        .macro_bist_en   (macro_bist_en),
        .macro_bist_men  (macro_bist_men),
        .macro_bist_wen  (macro_bist_wen),
        .macro_bist_ren  (macro_bist_ren),
        .macro_bist_addr (macro_bist_addr),
        .macro_bist_din  (macro_bist_din),
        .macro_dout      (macro_dout)
    );

    // MACRO
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (macro_men),
        .A_WEN       (macro_wen),
        .A_REN       (macro_ren),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (macro_clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (macro_bist_wen),
        .A_BIST_REN  (macro_bist_ren),
        .A_BIST_ADDR (macro_bist_addr),
        .A_BIST_DIN  (macro_bist_din),
        .A_BIST_BM   ({32{1'b1}})
    );

endmodule
