// Minimum-variance angle engine: snapshots in, angle peaks out.
module kediri_doa #(
    parameter NUM_LANES = 3
) (
    input         clk,
    input         rst_n,

    input         snap_valid,
    output        snap_ready,
    input  [47:0] snap_data,
    input         snap_last,

    output        res_valid,
    input         res_ready,
    output [63:0] res_data,
    output        res_last,

    input         pclk,
    input         presetn,
    input         psel,
    input         penable,
    input         pwrite,
    input  [11:0] paddr,
    input  [31:0] pwdata,
    output [31:0] prdata,
    output        pready,
    output        pslverr,

    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    input         mbist_mode,
    output        mbist_done,
    output        mbist_fail
);

    // RESETS AND MODE
    wire core_rst_n;
    wire apb_rst_n;
    wire clk_in_reset;
    wire bist_mode;

    doa_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    doa_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    doa_sync u_core_reset_state_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (~core_rst_n),
        .q     (clk_in_reset)
    );

    doa_sync u_mbist_mode_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (mbist_mode),
        .q     (bist_mode)
    );

    // Chains are stitched in the layout, which rewires these outputs.
    assign scan_out = 8'b0;

    // REGISTER PATH
    wire        bus_req;
    wire        bus_write;
    wire [11:2] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire        bus_err;

    wire        run;
    wire [23:0] loading;
    wire [31:0] threshold;
    wire        engine_idle;
    wire        framing_error;
    wire        pivot_clamped;
    wire        d_saturated;
    wire [11:0] bist_fail_map;

    wire        regs_steer0_req;
    wire        regs_steer0_we;
    wire [7:0]  regs_steer0_addr;
    wire [47:0] regs_steer0_wdata;
    wire        regs_steer1_req;
    wire        regs_steer1_we;
    wire [7:0]  regs_steer1_addr;
    wire [47:0] regs_steer1_wdata;
    wire        regs_steer2_req;
    wire        regs_steer2_we;
    wire [7:0]  regs_steer2_addr;
    wire [47:0] regs_steer2_wdata;
    wire        regs_steer3_req;
    wire        regs_steer3_we;
    wire [7:0]  regs_steer3_addr;
    wire [47:0] regs_steer3_wdata;
    wire [47:0] steer0_rdata;
    wire [47:0] steer1_rdata;
    wire [47:0] steer2_rdata;
    wire [47:0] steer3_rdata;

    doa_apb_bridge u_bridge (
        .pclk         (pclk),
        .presetn      (apb_rst_n),
        .scan_en      (scan_en),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .paddr        (paddr),
        .pwdata       (pwdata),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .req          (bus_req),
        .req_write    (bus_write),
        .req_addr     (bus_addr),
        .req_wdata    (bus_wdata),
        .ack          (bus_ack),
        .ack_rdata    (bus_rdata),
        .ack_err      (bus_err),
        .clk_in_reset (clk_in_reset)
    );

    doa_regs #(
        .NUM_LANES (NUM_LANES)
    ) u_regs (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .req           (bus_req),
        .req_write     (bus_write),
        .req_addr      (bus_addr),
        .req_wdata     (bus_wdata),
        .ack           (bus_ack),
        .ack_rdata     (bus_rdata),
        .ack_err       (bus_err),
        .run           (run),
        .loading       (loading),
        .threshold     (threshold),
        .engine_idle   (engine_idle),
        .framing_error (framing_error),
        .pivot_clamped (pivot_clamped),
        .d_saturated   (d_saturated),
        .bist_done     (mbist_done),
        .bist_fail     (mbist_fail),
        .bist_fail_map (bist_fail_map),
        .bist_mode     (bist_mode),
        .steer0_req    (regs_steer0_req),
        .steer0_we     (regs_steer0_we),
        .steer0_addr   (regs_steer0_addr),
        .steer0_wdata  (regs_steer0_wdata),
        .steer0_rdata  (steer0_rdata),
        .steer1_req    (regs_steer1_req),
        .steer1_we     (regs_steer1_we),
        .steer1_addr   (regs_steer1_addr),
        .steer1_wdata  (regs_steer1_wdata),
        .steer1_rdata  (steer1_rdata),
        .steer2_req    (regs_steer2_req),
        .steer2_we     (regs_steer2_we),
        .steer2_addr   (regs_steer2_addr),
        .steer2_wdata  (regs_steer2_wdata),
        .steer2_rdata  (steer2_rdata),
        .steer3_req    (regs_steer3_req),
        .steer3_we     (regs_steer3_we),
        .steer3_addr   (regs_steer3_addr),
        .steer3_wdata  (regs_steer3_wdata),
        .steer3_rdata  (steer3_rdata)
    );

    // MEMORY BIST BUS
    wire        bist_req;
    wire        bist_we;
    wire [7:0]  bist_addr;
    wire        bist_bit;
    wire        bist_check;
    wire [11:0] bist_active;
    wire [11:0] bist_fail;

    doa_mbist u_mbist (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active),
        .bist_fail   (bist_fail),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail),
        .fail_map    (bist_fail_map)
    );

    // INTAKE
    // While BIST runs no unit starts, so each unit sees its input bank
    // as empty.
    wire        queue_valid;
    wire [11:0] queue_seq;
    wire        queue_pop;
    wire        intake_rd_req;
    wire [4:0]  intake_rd_beat;
    wire        intake_rd_grant;
    wire [47:0] intake_rd_data;
    wire        intake_idle;

    wire        intake0_req;
    wire        intake0_we;
    wire [7:0]  intake0_addr;
    wire [47:0] intake0_wdata;
    wire [47:0] intake0_rdata;
    wire        intake1_req;
    wire        intake1_we;
    wire [7:0]  intake1_addr;
    wire [47:0] intake1_wdata;
    wire [47:0] intake1_rdata;

    doa_intake u_intake (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .run           (run),
        .bist_mode     (bist_mode),
        .snap_valid    (snap_valid),
        .snap_ready    (snap_ready),
        .snap_data     (snap_data),
        .snap_last     (snap_last),
        .queue_valid   (queue_valid),
        .queue_seq     (queue_seq),
        .queue_pop     (queue_pop),
        .rd_req        (intake_rd_req),
        .rd_beat       (intake_rd_beat),
        .rd_grant      (intake_rd_grant),
        .rd_data       (intake_rd_data),
        .ram0_req      (intake0_req),
        .ram0_we       (intake0_we),
        .ram0_addr     (intake0_addr),
        .ram0_wdata    (intake0_wdata),
        .ram0_rdata    (intake0_rdata),
        .ram1_req      (intake1_req),
        .ram1_we       (intake1_we),
        .ram1_addr     (intake1_addr),
        .ram1_wdata    (intake1_wdata),
        .ram1_rdata    (intake1_rdata),
        .framing_error (framing_error),
        .idle          (intake_idle)
    );

    doa_sram_256x48 u_intake_ram0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (intake0_req),
        .we          (intake0_we),
        .addr        (intake0_addr),
        .wdata       (intake0_wdata),
        .rdata       (intake0_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[0]),
        .bist_fail   (bist_fail[0])
    );

    doa_sram_256x48 u_intake_ram1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (intake1_req),
        .we          (intake1_we),
        .addr        (intake1_addr),
        .wdata       (intake1_wdata),
        .rdata       (intake1_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[1]),
        .bist_fail   (bist_fail[1])
    );

    // COVARIANCE
    wire        cov_out_bank;
    wire        cov_out_free;
    wire        cov_out_done;
    wire [18:0] cov_out_tag;
    wire        cov_idle;

    wire        cov_unit0_req;
    wire        cov_unit0_we;
    wire [5:0]  cov_unit0_addr;
    wire [63:0] cov_unit0_wdata;
    wire        cov_unit1_req;
    wire        cov_unit1_we;
    wire [5:0]  cov_unit1_addr;
    wire [63:0] cov_unit1_wdata;
    wire [63:0] cov0_rdata;
    wire [63:0] cov1_rdata;

    doa_cov u_cov (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .loading     (loading),
        .queue_valid (queue_valid & ~bist_mode),
        .queue_seq   (queue_seq),
        .queue_pop   (queue_pop),
        .rd_req      (intake_rd_req),
        .rd_beat     (intake_rd_beat),
        .rd_grant    (intake_rd_grant),
        .rd_data     (intake_rd_data),
        .out_bank    (cov_out_bank),
        .out_free    (cov_out_free),
        .out_done    (cov_out_done),
        .out_tag     (cov_out_tag),
        .ram0_req    (cov_unit0_req),
        .ram0_we     (cov_unit0_we),
        .ram0_addr   (cov_unit0_addr),
        .ram0_wdata  (cov_unit0_wdata),
        .ram0_rdata  (cov0_rdata),
        .ram1_req    (cov_unit1_req),
        .ram1_we     (cov_unit1_we),
        .ram1_addr   (cov_unit1_addr),
        .ram1_wdata  (cov_unit1_wdata),
        .ram1_rdata  (cov1_rdata),
        .idle        (cov_idle)
    );

    wire        chol_in_bank;
    wire        chol_in_full;
    wire [18:0] chol_in_tag;
    wire        chol_in_done;
    wire        cov_flags_busy;

    doa_handoff u_cov_flags (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .wr_bank (cov_out_bank),
        .wr_free (cov_out_free),
        .wr_done (cov_out_done),
        .wr_tag  (cov_out_tag),
        .rd_bank (chol_in_bank),
        .rd_full (chol_in_full),
        .rd_tag  (chol_in_tag),
        .rd_done (chol_in_done),
        .busy    (cov_flags_busy)
    );

    // CHOLESKY
    wire        chol_cov0_req;
    wire [5:0]  chol_cov0_addr;
    wire        chol_cov1_req;
    wire [5:0]  chol_cov1_addr;

    wire        chol_out_bank;
    wire        chol_out_free;
    wire        chol_out_done;
    wire [18:0] chol_out_tag;
    wire        chol_idle;

    wire        chol_fact0_req;
    wire        chol_fact0_we;
    wire [5:0]  chol_fact0_addr;
    wire [63:0] chol_fact0_wdata;
    wire        chol_fact1_req;
    wire        chol_fact1_we;
    wire [5:0]  chol_fact1_addr;
    wire [63:0] chol_fact1_wdata;
    wire [63:0] fact0_rdata;
    wire [63:0] fact1_rdata;

    doa_chol u_chol (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .in_bank       (chol_in_bank),
        .in_full       (chol_in_full & ~bist_mode),
        .in_tag        (chol_in_tag),
        .in_done       (chol_in_done),
        .cov0_req      (chol_cov0_req),
        .cov0_addr     (chol_cov0_addr),
        .cov0_rdata    (cov0_rdata),
        .cov1_req      (chol_cov1_req),
        .cov1_addr     (chol_cov1_addr),
        .cov1_rdata    (cov1_rdata),
        .out_bank      (chol_out_bank),
        .out_free      (chol_out_free),
        .out_done      (chol_out_done),
        .out_tag       (chol_out_tag),
        .fact0_req     (chol_fact0_req),
        .fact0_we      (chol_fact0_we),
        .fact0_addr    (chol_fact0_addr),
        .fact0_wdata   (chol_fact0_wdata),
        .fact0_rdata   (fact0_rdata),
        .fact1_req     (chol_fact1_req),
        .fact1_we      (chol_fact1_we),
        .fact1_addr    (chol_fact1_addr),
        .fact1_wdata   (chol_fact1_wdata),
        .fact1_rdata   (fact1_rdata),
        .pivot_clamped (pivot_clamped),
        .idle          (chol_idle)
    );

    // Writer and reader of one bank never overlap, because the hand-off
    // flags give a bank to one side at a time, so the ports are OR-ed.
    wire        cov0_req   = cov_unit0_req | chol_cov0_req;
    wire        cov0_we    = cov_unit0_we & cov_unit0_req;
    wire [5:0]  cov0_addr  = (cov_unit0_addr & {6{cov_unit0_req}}) | (chol_cov0_addr & {6{chol_cov0_req}});
    wire        cov1_req   = cov_unit1_req | chol_cov1_req;
    wire        cov1_we    = cov_unit1_we & cov_unit1_req;
    wire [5:0]  cov1_addr  = (cov_unit1_addr & {6{cov_unit1_req}}) | (chol_cov1_addr & {6{chol_cov1_req}});

    doa_sram_64x64 u_cov_ram0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (cov0_req),
        .we          (cov0_we),
        .addr        (cov0_addr),
        .wdata       (cov_unit0_wdata),
        .rdata       (cov0_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[2]),
        .bist_fail   (bist_fail[2])
    );

    doa_sram_64x64 u_cov_ram1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (cov1_req),
        .we          (cov1_we),
        .addr        (cov1_addr),
        .wdata       (cov_unit1_wdata),
        .rdata       (cov1_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[3]),
        .bist_fail   (bist_fail[3])
    );

    wire        scan_in_bank;
    wire        scan_in_full;
    wire [18:0] scan_in_tag;
    wire        scan_in_done;
    wire        factor_flags_busy;

    doa_handoff u_factor_flags (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .wr_bank (chol_out_bank),
        .wr_free (chol_out_free),
        .wr_done (chol_out_done),
        .wr_tag  (chol_out_tag),
        .rd_bank (scan_in_bank),
        .rd_full (scan_in_full),
        .rd_tag  (scan_in_tag),
        .rd_done (scan_in_done),
        .busy    (factor_flags_busy)
    );

    // SCAN SEQUENCER AND LANES
    wire        scan_fact0_req;
    wire [5:0]  scan_fact0_addr;
    wire        scan_fact1_req;
    wire [5:0]  scan_fact1_addr;

    wire        scan_steer0_req;
    wire [7:0]  scan_steer0_addr;
    wire        scan_steer1_req;
    wire [7:0]  scan_steer1_addr;
    wire        scan_steer2_req;
    wire [7:0]  scan_steer2_addr;
    wire        scan_steer3_req;
    wire [7:0]  scan_steer3_addr;

    wire        scan_out_bank;
    wire        scan_out_free;
    wire        scan_out_done;
    wire [18:0] scan_out_tag;
    wire        scan_idle;

    wire        scan_spec0_req;
    wire        scan_spec0_we;
    wire [7:0]  scan_spec0_addr;
    wire [31:0] scan_spec0_wdata;
    wire        scan_spec1_req;
    wire        scan_spec1_we;
    wire [7:0]  scan_spec1_addr;
    wire [31:0] scan_spec1_wdata;

    wire [NUM_LANES-1:0]    lane_enable;
    wire [NUM_LANES*76-1:0] lane_control;
    wire [NUM_LANES*24-1:0] lane_element;
    wire [NUM_LANES*36-1:0] lane_result;

    doa_scan #(
        .NUM_LANES (NUM_LANES)
    ) u_scan (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .in_bank      (scan_in_bank),
        .in_full      (scan_in_full & ~bist_mode),
        .in_tag       (scan_in_tag),
        .in_done      (scan_in_done),
        .fact0_req    (scan_fact0_req),
        .fact0_addr   (scan_fact0_addr),
        .fact0_rdata  (fact0_rdata),
        .fact1_req    (scan_fact1_req),
        .fact1_addr   (scan_fact1_addr),
        .fact1_rdata  (fact1_rdata),
        .steer0_req   (scan_steer0_req),
        .steer0_addr  (scan_steer0_addr),
        .steer0_rdata (steer0_rdata),
        .steer1_req   (scan_steer1_req),
        .steer1_addr  (scan_steer1_addr),
        .steer1_rdata (steer1_rdata),
        .steer2_req   (scan_steer2_req),
        .steer2_addr  (scan_steer2_addr),
        .steer2_rdata (steer2_rdata),
        .steer3_req   (scan_steer3_req),
        .steer3_addr  (scan_steer3_addr),
        .steer3_rdata (steer3_rdata),
        .out_bank     (scan_out_bank),
        .out_free     (scan_out_free),
        .out_done     (scan_out_done),
        .out_tag      (scan_out_tag),
        .spec0_req    (scan_spec0_req),
        .spec0_we     (scan_spec0_we),
        .spec0_addr   (scan_spec0_addr),
        .spec0_wdata  (scan_spec0_wdata),
        .spec1_req    (scan_spec1_req),
        .spec1_we     (scan_spec1_we),
        .spec1_addr   (scan_spec1_addr),
        .spec1_wdata  (scan_spec1_wdata),
        .lane_enable  (lane_enable),
        .lane_control (lane_control),
        .lane_element (lane_element),
        .lane_result  (lane_result),
        .idle         (scan_idle)
    );

    // Each pair of lanes takes its own registered copy of the broadcast.
    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_lane
            doa_lane #(
                .LANE (lane)
            ) u_lane (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .scan_en       (scan_en),
                .lane_enable   (lane_enable[lane]),
                .control       (lane_control[lane*76 +: 76]),
                .steer_element (lane_element[lane*24 +: 24]),
                .result        (lane_result[lane*36 +: 36])
            );
        end
    endgenerate

    wire        fact0_req   = chol_fact0_req | scan_fact0_req;
    wire        fact0_we    = chol_fact0_we & chol_fact0_req;
    wire [5:0]  fact0_addr  = (chol_fact0_addr & {6{chol_fact0_req}}) | (scan_fact0_addr & {6{scan_fact0_req}});
    wire        fact1_req   = chol_fact1_req | scan_fact1_req;
    wire        fact1_we    = chol_fact1_we & chol_fact1_req;
    wire [5:0]  fact1_addr  = (chol_fact1_addr & {6{chol_fact1_req}}) | (scan_fact1_addr & {6{scan_fact1_req}});

    doa_sram_64x64 u_factor_ram0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (fact0_req),
        .we          (fact0_we),
        .addr        (fact0_addr),
        .wdata       (chol_fact0_wdata),
        .rdata       (fact0_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[4]),
        .bist_fail   (bist_fail[4])
    );

    doa_sram_64x64 u_factor_ram1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (fact1_req),
        .we          (fact1_we),
        .addr        (fact1_addr),
        .wdata       (chol_fact1_wdata),
        .rdata       (fact1_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[5]),
        .bist_fail   (bist_fail[5])
    );

    // STEERING TABLES
    // The register file reaches a table only while the engine is stopped
    // and idle, so it never meets a lane on one bank.
    wire        steer0_req   = scan_steer0_req | regs_steer0_req;
    wire [7:0]  steer0_addr  = (scan_steer0_addr & {8{scan_steer0_req}}) | (regs_steer0_addr & {8{regs_steer0_req}});
    wire        steer1_req   = scan_steer1_req | regs_steer1_req;
    wire [7:0]  steer1_addr  = (scan_steer1_addr & {8{scan_steer1_req}}) | (regs_steer1_addr & {8{regs_steer1_req}});
    wire        steer2_req   = scan_steer2_req | regs_steer2_req;
    wire [7:0]  steer2_addr  = (scan_steer2_addr & {8{scan_steer2_req}}) | (regs_steer2_addr & {8{regs_steer2_req}});
    wire        steer3_req   = scan_steer3_req | regs_steer3_req;
    wire [7:0]  steer3_addr  = (scan_steer3_addr & {8{scan_steer3_req}}) | (regs_steer3_addr & {8{regs_steer3_req}});

    doa_sram_256x48 u_steer_ram0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (steer0_req),
        .we          (regs_steer0_we & regs_steer0_req),
        .addr        (steer0_addr),
        .wdata       (regs_steer0_wdata),
        .rdata       (steer0_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[6]),
        .bist_fail   (bist_fail[6])
    );

    doa_sram_256x48 u_steer_ram1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (steer1_req),
        .we          (regs_steer1_we & regs_steer1_req),
        .addr        (steer1_addr),
        .wdata       (regs_steer1_wdata),
        .rdata       (steer1_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[7]),
        .bist_fail   (bist_fail[7])
    );

    doa_sram_256x48 u_steer_ram2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (steer2_req),
        .we          (regs_steer2_we & regs_steer2_req),
        .addr        (steer2_addr),
        .wdata       (regs_steer2_wdata),
        .rdata       (steer2_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[8]),
        .bist_fail   (bist_fail[8])
    );

    doa_sram_256x48 u_steer_ram3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (steer3_req),
        .we          (regs_steer3_we & regs_steer3_req),
        .addr        (steer3_addr),
        .wdata       (regs_steer3_wdata),
        .rdata       (steer3_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[9]),
        .bist_fail   (bist_fail[9])
    );

    // SPECTRUM
    wire        peak_in_bank;
    wire        peak_in_full;
    wire [18:0] peak_in_tag;
    wire        peak_in_done;
    wire        spectrum_flags_busy;

    doa_handoff u_spectrum_flags (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .wr_bank (scan_out_bank),
        .wr_free (scan_out_free),
        .wr_done (scan_out_done),
        .wr_tag  (scan_out_tag),
        .rd_bank (peak_in_bank),
        .rd_full (peak_in_full),
        .rd_tag  (peak_in_tag),
        .rd_done (peak_in_done),
        .busy    (spectrum_flags_busy)
    );

    assign d_saturated = scan_out_done & scan_out_tag[18];

    wire        peak_spec0_req;
    wire [7:0]  peak_spec0_addr;
    wire        peak_spec1_req;
    wire [7:0]  peak_spec1_addr;
    wire [31:0] spec0_rdata;
    wire [31:0] spec1_rdata;
    wire        peak_idle;

    wire        spec0_req   = scan_spec0_req | peak_spec0_req;
    wire        spec0_we    = scan_spec0_we & scan_spec0_req;
    wire [7:0]  spec0_addr  = (scan_spec0_addr & {8{scan_spec0_req}}) | (peak_spec0_addr & {8{peak_spec0_req}});
    wire        spec1_req   = scan_spec1_req | peak_spec1_req;
    wire        spec1_we    = scan_spec1_we & scan_spec1_req;
    wire [7:0]  spec1_addr  = (scan_spec1_addr & {8{scan_spec1_req}}) | (peak_spec1_addr & {8{peak_spec1_req}});

    doa_sram_256x32 u_spectrum_ram0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (spec0_req),
        .we          (spec0_we),
        .addr        (spec0_addr),
        .wdata       (scan_spec0_wdata),
        .rdata       (spec0_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[10]),
        .bist_fail   (bist_fail[10])
    );

    doa_sram_256x32 u_spectrum_ram1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req         (spec1_req),
        .we          (spec1_we),
        .addr        (spec1_addr),
        .wdata       (scan_spec1_wdata),
        .rdata       (spec1_rdata),
        .bist_mode   (bist_mode),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_active (bist_active[11]),
        .bist_fail   (bist_fail[11])
    );

    // PEAK SEARCH
    doa_peak u_peak (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .threshold  (threshold),
        .in_bank    (peak_in_bank),
        .in_full    (peak_in_full & ~bist_mode),
        .in_tag     (peak_in_tag),
        .in_done    (peak_in_done),
        .spec0_req  (peak_spec0_req),
        .spec0_addr (peak_spec0_addr),
        .spec0_rdata(spec0_rdata),
        .spec1_req  (peak_spec1_req),
        .spec1_addr (peak_spec1_addr),
        .spec1_rdata(spec1_rdata),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .res_last   (res_last),
        .idle       (peak_idle)
    );

    // ENGINE STATUS
    assign engine_idle = intake_idle
                       & cov_idle
                       & chol_idle
                       & scan_idle
                       & peak_idle
                       & ~cov_flags_busy
                       & ~factor_flags_busy
                       & ~spectrum_flags_busy;

endmodule
