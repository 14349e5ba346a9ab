// Register file of the engine, served in the clk domain over the APB handshake.
module doa_regs #(
    parameter NUM_LANES = 4
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         req,
    input         req_write,
    input  [11:2] req_addr,
    input  [31:0] req_wdata,
    output        ack,
    output [31:0] ack_rdata,
    output        ack_err,
    output        run,
    output [23:0] loading,
    output [31:0] threshold,
    input         engine_idle,
    input         framing_error,
    input         pivot_clamped,
    input         d_saturated,
    input         bist_done,
    input         bist_fail,
    input  [11:0] bist_fail_map,
    input         bist_mode,
    output        steer0_req,
    output        steer0_we,
    output  [7:0] steer0_addr,
    output [47:0] steer0_wdata,
    input  [47:0] steer0_rdata,
    output        steer1_req,
    output        steer1_we,
    output  [7:0] steer1_addr,
    output [47:0] steer1_wdata,
    input  [47:0] steer1_rdata,
    output        steer2_req,
    output        steer2_we,
    output  [7:0] steer2_addr,
    output [47:0] steer2_wdata,
    input  [47:0] steer2_rdata,
    output        steer3_req,
    output        steer3_we,
    output  [7:0] steer3_addr,
    output [47:0] steer3_wdata,
    input  [47:0] steer3_rdata
);

    // REGISTER MAP
    localparam [11:2] ADDR_CAPABILITY = 10'h000;
    localparam [11:2] ADDR_CONTROL = 10'h001;
    localparam [11:2] ADDR_STATUS = 10'h002;
    localparam [11:2] ADDR_LOADING = 10'h003;
    localparam [11:2] ADDR_THRESHOLD = 10'h004;
    localparam [11:2] ADDR_TABLE_ADDR = 10'h005;
    localparam [11:2] ADDR_TABLE_LO = 10'h006;
    localparam [11:2] ADDR_TABLE_HI = 10'h007;
    localparam [11:2] ADDR_FAIL_MAP = 10'h008;

    localparam [3:0] LANE_COUNT = NUM_LANES;
    localparam [31:0] CAPABILITY = {16'hD0A0, 8'd16, 4'd0, LANE_COUNT};

    // ACCESS PHASES
    localparam [2:0] PHASE_DECODE = 3'd0;
    localparam [2:0] PHASE_COMMIT = 3'd1;
    localparam [2:0] PHASE_CAPTURE = 3'd4;

    // REQUEST SYNCHRONIZER
    wire req_seen;

    doa_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_seen)
    );

    // ARMING AFTER RESET
    // A request is served only once the synchronized request has read low for 15 cycles since
    // rst_n. The window covers the two stale cycles of the synchronizer and the late start of
    // a transfer that was waiting in the bridge, up to three pclk cycles after the reset began,
    // so a transfer begun before the reset is refused.
    reg [3:0] arm_count;

    wire armed = (arm_count == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_count <= 4'd0;
        end else if (!armed && !req_seen) begin
            arm_count <= arm_count + 4'd1;
        end
    end

    // HANDSHAKE
    // A request that falls before its access ends has been abandoned by the bridge. The access
    // still runs to its end but raises no acknowledge.
    reg busy;
    reg ack_q;
    reg dropped;
    wire last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            ack_q <= 1'b0;
            dropped <= 1'b0;
        end else if (!busy) begin
            busy <= req_seen & ~ack_q;
            ack_q <= ack_q & req_seen;
            dropped <= 1'b0;
        end else begin
            busy <= ~last;
            ack_q <= last & req_seen & ~dropped;
            dropped <= ~last & (dropped | ~req_seen);
        end
    end

    // ROOT GATE
    wire root_clk;

    doa_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // PHASE COUNTER
    reg [2:0] phase;
    reg table_read;

    wire decode = (phase == PHASE_DECODE);
    wire capture = (phase == PHASE_CAPTURE);
    assign last = ((phase == PHASE_COMMIT) & ~table_read) | capture;

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_DECODE;
        end else if (last) begin
            phase <= PHASE_DECODE;
        end else begin
            phase <= phase + 3'd1;
        end
    end

    // ADDRESS DECODE
    reg run_q;
    reg [23:0] loading_q;
    reg [31:0] threshold_q;
    reg [9:0] table_addr_q;
    reg [23:0] table_lo_q;
    reg [2:0] sticky;

    wire hit_capability = (req_addr == ADDR_CAPABILITY);
    wire hit_control = (req_addr == ADDR_CONTROL);
    wire hit_status = (req_addr == ADDR_STATUS);
    wire hit_loading = (req_addr == ADDR_LOADING);
    wire hit_threshold = (req_addr == ADDR_THRESHOLD);
    wire hit_table_addr = (req_addr == ADDR_TABLE_ADDR);
    wire hit_table_lo = (req_addr == ADDR_TABLE_LO);
    wire hit_table_hi = (req_addr == ADDR_TABLE_HI);
    wire hit_fail_map = (req_addr == ADDR_FAIL_MAP);

    wire mapped = hit_capability | hit_control | hit_status | hit_loading | hit_threshold | hit_table_addr | hit_table_lo | hit_table_hi | hit_fail_map;
    wire read_only = hit_capability | hit_fail_map;
    wire table_data = hit_table_lo | hit_table_hi;
    wire table_open = ~run_q & engine_idle & ~bist_mode;

    wire refuse = ~armed | ~mapped | (req_write & read_only) | (table_data & ~table_open);
    wire accept_write = ~refuse & req_write;
    wire sram_read = ~refuse & ~req_write & table_data;
    wire sram_write = accept_write & hit_table_hi;

    // READ MUX
    wire [31:0] status = {21'd0, sticky, 4'd0, bist_mode, bist_fail, bist_done, engine_idle};

    wire [31:0] read_value = ({32{hit_capability}} & CAPABILITY)
                           | ({32{hit_control}} & {31'd0, run_q})
                           | ({32{hit_status}} & status)
                           | ({32{hit_loading}} & {8'd0, loading_q})
                           | ({32{hit_threshold}} & threshold_q)
                           | ({32{hit_table_addr}} & {22'd0, table_addr_q})
                           | ({32{hit_fail_map}} & {20'd0, bist_fail_map});

    // LEAF ENABLES
    // Set in the decode phase and cleared after the commit phase, when the leaf groups load.
    reg write_control;
    reg write_status;
    reg write_loading;
    reg write_threshold;
    reg write_table_addr;
    reg write_table_lo;

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_control <= 1'b0;
            write_status <= 1'b0;
            write_loading <= 1'b0;
            write_threshold <= 1'b0;
            write_table_addr <= 1'b0;
            write_table_lo <= 1'b0;
        end else begin
            write_control <= decode & accept_write & hit_control;
            write_status <= decode & accept_write & hit_status;
            write_loading <= decode & accept_write & hit_loading;
            write_threshold <= decode & accept_write & hit_threshold;
            write_table_addr <= decode & ~refuse & ((req_write & hit_table_addr) | hit_table_hi);
            write_table_lo <= decode & accept_write & hit_table_lo;
        end
    end

    // STEERING TABLE REQUEST
    // The bus is zero outside the request cycle, so the top can OR it with the scan sequencer.
    reg [3:0] steer_req_q;
    reg steer_we_q;
    reg [7:0] steer_addr_q;
    reg [47:0] steer_wdata_q;
    reg read_high;
    reg [1:0] read_bank;

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_req_q <= 4'd0;
            steer_we_q <= 1'b0;
            steer_addr_q <= 8'd0;
            steer_wdata_q <= 48'd0;
        end else if (decode & (sram_read | sram_write)) begin
            steer_req_q <= 4'd1 << table_addr_q[3:2];
            steer_we_q <= sram_write;
            steer_addr_q <= {table_addr_q[9:4], table_addr_q[1:0]};
            steer_wdata_q <= sram_write ? {req_wdata[23:0], table_lo_q} : 48'd0;
        end else begin
            steer_req_q <= 4'd0;
            steer_we_q <= 1'b0;
            steer_addr_q <= 8'd0;
            steer_wdata_q <= 48'd0;
        end
    end

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read <= 1'b0;
            read_high <= 1'b0;
            read_bank <= 2'd0;
        end else if (decode) begin
            table_read <= sram_read;
            read_high <= hit_table_hi;
            read_bank <= table_addr_q[3:2];
        end
    end

    // RESPONSE
    reg [31:0] ack_rdata_q;
    reg ack_err_q;
    reg [47:0] bank_word;

    always @(*) begin
        case (read_bank)
            2'd0: bank_word = steer0_rdata;
            2'd1: bank_word = steer1_rdata;
            2'd2: bank_word = steer2_rdata;
            default: bank_word = steer3_rdata;
        endcase
    end

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_rdata_q <= 32'd0;
            ack_err_q <= 1'b0;
        end else if (decode) begin
            ack_rdata_q <= (refuse | req_write) ? 32'd0 : read_value;
            ack_err_q <= refuse;
        end else if (capture) begin
            ack_rdata_q <= {8'd0, read_high ? bank_word[47:24] : bank_word[23:0]};
        end
    end

    // CONTROL
    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
        end else if (write_control) begin
            run_q <= req_wdata[0];
        end
    end

    // LOADING
    wire loading_clk;

    doa_clock_gate u_loading_gate (
        .clk         (root_clk),
        .enable      (write_loading),
        .test_enable (scan_en),
        .gated_clk   (loading_clk)
    );

    always @(posedge loading_clk or negedge rst_n) begin
        if (!rst_n) begin
            loading_q <= 24'd0;
        end else begin
            loading_q <= req_wdata[23:0];
        end
    end

    // THRESHOLD
    wire threshold_clk;

    doa_clock_gate u_threshold_gate (
        .clk         (root_clk),
        .enable      (write_threshold),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_q <= 32'd0;
        end else begin
            threshold_q <= req_wdata;
        end
    end

    // TABLE ADDRESS
    wire table_addr_clk;

    doa_clock_gate u_table_addr_gate (
        .clk         (root_clk),
        .enable      (write_table_addr),
        .test_enable (scan_en),
        .gated_clk   (table_addr_clk)
    );

    always @(posedge table_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_addr_q <= 10'd0;
        end else if (hit_table_hi) begin
            table_addr_q <= table_addr_q + 10'd1;
        end else begin
            table_addr_q <= req_wdata[9:0];
        end
    end

    // HELD TABLE WORD
    wire table_lo_clk;

    doa_clock_gate u_table_lo_gate (
        .clk         (root_clk),
        .enable      (write_table_lo),
        .test_enable (scan_en),
        .gated_clk   (table_lo_clk)
    );

    always @(posedge table_lo_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_lo_q <= 24'd0;
        end else begin
            table_lo_q <= req_wdata[23:0];
        end
    end

    // STICKY STATUS
    // These catch event pulses at any time, so they stay on the free clock. A pulse in the
    // cycle of a clearing write wins.
    wire [2:0] clear = {3{write_status}} & req_wdata[10:8];
    wire [2:0] events = {d_saturated, pivot_clamped, framing_error};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 3'd0;
        end else begin
            sticky <= (sticky & ~clear) | events;
        end
    end

    // OUTPUTS
    assign ack = ack_q;
    assign ack_rdata = ack_rdata_q;
    assign ack_err = ack_err_q;
    assign run = run_q;
    assign loading = loading_q;
    assign threshold = threshold_q;

    assign steer0_req = steer_req_q[0];
    assign steer0_we = steer_we_q;
    assign steer0_addr = steer_addr_q;
    assign steer0_wdata = steer_wdata_q;
    assign steer1_req = steer_req_q[1];
    assign steer1_we = steer_we_q;
    assign steer1_addr = steer_addr_q;
    assign steer1_wdata = steer_wdata_q;
    assign steer2_req = steer_req_q[2];
    assign steer2_we = steer_we_q;
    assign steer2_addr = steer_addr_q;
    assign steer2_wdata = steer_wdata_q;
    assign steer3_req = steer_req_q[3];
    assign steer3_we = steer_we_q;
    assign steer3_addr = steer_addr_q;
    assign steer3_wdata = steer_wdata_q;

endmodule
