// Full flags and detection tags for one ping-pong bank pair.
module doa_handoff #(
    parameter TAG = 19
) (
    input  wire           clk,
    input  wire           rst_n,

    // WRITER
    output wire           wr_bank,
    output wire           wr_free,
    input  wire           wr_done,
    input  wire [TAG-1:0] wr_tag,

    // READER
    output wire           rd_bank,
    output wire           rd_full,
    output wire [TAG-1:0] rd_tag,
    input  wire           rd_done,

    output wire           busy
);

    reg           wr_pointer;
    reg           rd_pointer;
    reg  [1:0]    full;
    reg  [TAG-1:0] tag0;
    reg  [TAG-1:0] tag1;

    // A done pulse on a bank in the wrong state is dropped, so the pointers stay paired
    wire write_commit = wr_done & wr_free;
    wire read_release = rd_done & rd_full;

    wire set0   = write_commit & ~wr_pointer;
    wire set1   = write_commit & wr_pointer;
    wire clear0 = read_release & ~rd_pointer;
    wire clear1 = read_release & rd_pointer;

    // FLAGS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_pointer <= 1'b0;
            rd_pointer <= 1'b0;
            full       <= 2'b00;
        end else begin
            if (write_commit)
                wr_pointer <= ~wr_pointer;
            if (read_release)
                rd_pointer <= ~rd_pointer;
            full[0] <= set0 | (full[0] & ~clear0);
            full[1] <= set1 | (full[1] & ~clear1);
            assert (!(wr_done && !wr_free));
            assert (!(rd_done && !rd_full));
        end
    end

    // TAGS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag0 <= {TAG{1'b0}};
            tag1 <= {TAG{1'b0}};
        end else begin
            if (set0)
                tag0 <= wr_tag;
            if (set1)
                tag1 <= wr_tag;
        end
    end

    assign wr_bank = wr_pointer;
    assign wr_free = ~full[wr_pointer];
    assign rd_bank = rd_pointer;
    assign rd_full = full[rd_pointer];
    assign rd_tag  = rd_pointer ? tag1 : tag0;
    assign busy    = |full;

endmodule
