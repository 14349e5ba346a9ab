// Snapshot intake with framing, sequence numbers and a 16-detection queue in two SRAM banks.
module doa_intake (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,
    input  wire        bist_mode,

    // SNAPSHOT STREAM
    input  wire        snap_valid,
    output wire        snap_ready,
    input  wire [47:0] snap_data,
    input  wire        snap_last,

    // QUEUE HEAD
    output wire        queue_valid,
    output wire [11:0] queue_seq,
    input  wire        queue_pop,

    // READ PORT
    input  wire        rd_req,
    input  wire [4:0]  rd_beat,
    output wire        rd_grant,
    output wire [47:0] rd_data,

    // BANKS
    output wire        ram0_req,
    output wire        ram0_we,
    output wire [7:0]  ram0_addr,
    output wire [47:0] ram0_wdata,
    input  wire [47:0] ram0_rdata,
    output wire        ram1_req,
    output wire        ram1_we,
    output wire [7:0]  ram1_addr,
    output wire [47:0] ram1_wdata,
    input  wire [47:0] ram1_rdata,

    output wire        framing_error,
    output wire        idle
);

    // FREE-RUNNING STATE
    reg         wake;             // snap_valid seen in the previous cycle
    reg         root_enable;
    reg         gate_open;        // root_enable, but low in reset
    reg  [15:0] slot_full;
    reg  [3:0]  read_pointer;
    reg  [1:0]  return_valid;     // granted reads on their way back
    reg  [2:0]  return_bank;

    // GATED STATE
    reg  [4:0]  beat_count;       // position of the next beat in its frame
    reg         discarding;
    reg  [11:0] sequence_count;
    reg         frame_done;       // a frame ended at the last edge
    reg  [3:0]  write_pointer;
    reg  [15:0] tag_load;         // one-hot, slot whose tag is written next cycle
    reg         frame_error;
    reg         write_request;
    reg         write_bank;
    reg  [7:0]  write_address;
    reg  [47:0] write_data;

    wire        root_clk;

    // ACCEPT CONDITIONS
    // A frame in progress runs to its end even when run drops.
    wire frame_active = |beat_count;
    wire slot_free    = ~slot_full[write_pointer];
    wire can_accept   = ~bist_mode & slot_free & (run | frame_active);

    assign snap_ready = gate_open & can_accept;

    wire accept     = snap_valid & snap_ready;
    wire frame_end  = snap_last | (&beat_count);
    wire good_frame = ~discarding & snap_last & (&beat_count);

    // ROOT GATE
    // The wake flop sees snap_valid while the gate is closed. The enable follows one cycle
    // later, so the first beat after an idle gap waits two cycles. After an accepted beat the
    // gate stays open for one more edge to retire the write request and the tag load.
    // The gate is held open in reset so that gated flops also take their reset in a
    // simulator that sees no reset edge at time zero. snap_ready uses a copy that resets low.
    wire next_enable = (wake & can_accept) | accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wake        <= 1'b0;
            root_enable <= 1'b1;
            gate_open   <= 1'b0;
        end else begin
            wake        <= snap_valid;
            root_enable <= next_enable;
            gate_open   <= next_enable;
        end
    end

    doa_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // FRAMING AND SEQUENCE NUMBERS
    // The counter steps one cycle after the frame ends, which keeps its carry chain off
    // the snap_valid path. The tag written in that cycle therefore takes the count as it stands.
    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count     <= 5'd0;
            discarding     <= 1'b0;
            sequence_count <= 12'd0;
            frame_done     <= 1'b0;
            write_pointer  <= 4'd0;
            tag_load       <= 16'd0;
            frame_error    <= 1'b0;
        end else begin
            tag_load    <= 16'd0;
            frame_error <= 1'b0;
            frame_done  <= accept & frame_end;
            if (frame_done)
                sequence_count <= sequence_count + 12'd1;
            if (accept) begin
                if (frame_end) begin
                    beat_count  <= 5'd0;
                    discarding  <= ~snap_last;
                    frame_error <= ~good_frame;
                    if (good_frame) begin
                        tag_load      <= 16'd1 << write_pointer;
                        write_pointer <= write_pointer + 4'd1;
                    end
                end else begin
                    beat_count <= beat_count + 5'd1;
                end
            end
        end
    end

    // WRITE REQUEST
    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_request <= 1'b0;
            write_bank    <= 1'b0;
            write_address <= 8'd0;
        end else begin
            write_request <= accept & ~discarding;
            write_bank    <= write_pointer[0];
            write_address <= {write_pointer[3:1], beat_count};
        end
    end

    // Only looked at together with write_request.
    always @(posedge root_clk) begin
        write_data <= snap_data;
    end

    // SEQUENCE TAGS
    wire [11:0] slot_sequence [0:15];

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : gen_slot
            wire       tag_clk;
            reg [11:0] tag;

            doa_clock_gate u_tag_gate (
                .clk         (root_clk),
                .enable      (tag_load[slot]),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= sequence_count;
            end

            assign slot_sequence[slot] = tag;
        end
    endgenerate

    // QUEUE FLAGS
    // Kept on the free-running clock because the reader pops while the intake sleeps.
    wire pop = queue_pop & queue_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_full    <= 16'd0;
            read_pointer <= 4'd0;
        end else begin
            slot_full <= (slot_full | tag_load) & ~({15'd0, pop} << read_pointer);
            if (pop)
                read_pointer <= read_pointer + 4'd1;
        end
    end

    assign queue_valid = slot_full[read_pointer];
    assign queue_seq   = slot_sequence[read_pointer];

    // BANK ARBITRATION
    // A write and a read on the same bank in one cycle cannot both go in, so the write
    // takes the port and the reader repeats its request.
    wire write0 = write_request & ~write_bank;
    wire write1 = write_request & write_bank;
    wire clash  = write_request & (write_bank == read_pointer[0]);

    assign rd_grant = rd_req & ~clash;

    wire read0 = rd_grant & ~read_pointer[0];
    wire read1 = rd_grant & read_pointer[0];

    wire [7:0] read_address = {read_pointer[3:1], rd_beat};

    assign ram0_req   = write0 | read0;
    assign ram0_we    = write0;
    assign ram0_addr  = write0 ? write_address : read_address;
    assign ram0_wdata = write_data;
    assign ram1_req   = write1 | read1;
    assign ram1_we    = write1;
    assign ram1_addr  = write1 ? write_address : read_address;
    assign ram1_wdata = write_data;

    // READ RETURN
    // The bank of each granted read follows it for three cycles, and the select holds
    // until the next read returns.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= 2'd0;
            return_bank  <= 3'd0;
        end else begin
            return_valid <= {return_valid[0], rd_grant};
            if (rd_grant)
                return_bank[0] <= read_pointer[0];
            if (return_valid[0])
                return_bank[1] <= return_bank[0];
            if (return_valid[1])
                return_bank[2] <= return_bank[1];
        end
    end

    assign rd_data = return_bank[2] ? ram1_rdata : ram0_rdata;

    // STATUS
    assign framing_error = frame_error;
    assign idle          = ~frame_active & ~write_request & ~frame_done & ~(|slot_full) & ~(|tag_load);

endmodule
