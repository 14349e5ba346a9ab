// APB slave that passes each access to the register file over a request/acknowledge handshake.
module doa_apb_bridge (
    input         pclk,
    input         presetn,
    input         scan_en,
    input         psel,
    input         penable,
    input         pwrite,
    input  [11:0] paddr,
    input  [31:0] pwdata,
    output [31:0] prdata,
    output        pready,
    output        pslverr,
    output        req,
    output        req_write,
    output [11:2] req_addr,
    output [31:0] req_wdata,
    input         ack,
    input  [31:0] ack_rdata,
    input         ack_err,
    input         clk_in_reset
);

    // ACKNOWLEDGE SYNCHRONIZER
    wire ack_seen;

    doa_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (ack),
        .q     (ack_seen)
    );

    // SETTLING AFTER RESETS
    // The acknowledge synchronizer reads 0 for two cycles after presetn, whatever the clk side
    // holds, so nothing is answered until it has been refilled (settle reaches 2). A request
    // starts only at 7, which is also reached five cycles after clk_in_reset falls. The clk side
    // refuses any request it sees within 15 of its cycles after its reset, and the wait keeps
    // an access begun after the reset out of that window.
    reg [2:0] settle;

    wire flushed = (settle >= 3'd2);
    wire settled = (settle == 3'd7);

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            settle <= 3'd0;
        end else if (flushed && clk_in_reset) begin
            settle <= 3'd2;
        end else if (!settled) begin
            settle <= settle + 3'd1;
        end
    end

    // CLOCK GATE
    reg hold_enable;
    reg req_q;
    wire hold_clk;

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            hold_enable <= 1'b0;
        end else begin
            hold_enable <= psel | req_q;
        end
    end

    doa_clock_gate u_hold_gate (
        .clk         (pclk),
        .enable      (hold_enable),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // TRANSFER CONTROL
    // A transfer is taken up in its first cycle with the gate open and the handshake closed,
    // which is the first access cycle after an idle bus and the setup cycle of a back-to-back
    // transfer. A request still waiting when the clk side is seen in reset is given up with
    // PSLVERR, so a clk domain held in reset never stalls the bus.
    reg pready_q;
    reg pslverr_q;
    reg [31:0] prdata_q;

    wire free = hold_enable & flushed & ~req_q & ~pready_q;
    wire reject = psel & free & clk_in_reset;
    wire start = psel & free & settled & ~clk_in_reset & ~ack_seen;
    wire finish = req_q & ack_seen;
    wire abandon = req_q & ~ack_seen & clk_in_reset;

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            req_q <= 1'b0;
        end else if (start) begin
            req_q <= 1'b1;
        end else if (finish | abandon) begin
            req_q <= 1'b0;
        end
    end

    // RESPONSE
    always @(posedge hold_clk or negedge presetn) begin
        if (!presetn) begin
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
        end else begin
            pready_q <= reject | finish | abandon;
            pslverr_q <= reject | abandon | (finish & ack_err);
        end
    end

    always @(posedge hold_clk or negedge presetn) begin
        if (!presetn) begin
            prdata_q <= 32'd0;
        end else if (reject | finish | abandon) begin
            prdata_q <= finish ? ack_rdata : 32'd0;
        end
    end

    // HELD REQUEST
    // These flops have no reset and load only when a request starts, because after a presetn
    // the clk side may still complete the abandoned access with them.
    reg        write_q;
    reg [11:2] addr_q;
    reg [31:0] wdata_q;

    always @(posedge hold_clk) begin
        if (start) begin
            write_q <= pwrite;
            addr_q <= paddr[11:2];
            wdata_q <= pwdata;
        end
    end

    // UNUSED INPUTS
    // penable is not needed, because a transfer is taken up in its first cycle with the gate
    // open and pready is raised for one cycle of the access phase. Byte lanes are not decoded.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] unused_inputs = {penable, paddr[1:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    // OUTPUTS
    assign prdata = prdata_q;
    assign pready = pready_q;
    assign pslverr = pslverr_q;
    assign req = req_q;
    assign req_write = write_q;
    assign req_addr = addr_q;
    assign req_wdata = wdata_q;

endmodule
