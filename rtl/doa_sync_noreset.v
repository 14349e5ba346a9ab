// Two-flop synchronizer for a level signal, without reset.
module doa_sync_noreset (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        meta   <= d;
        stable <= meta;
    end

    assign q = stable;

endmodule
