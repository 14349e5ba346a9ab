// Reset synchronizer with asynchronous assertion and synchronous release.
module doa_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= 1'b1;
            stable <= meta;
        end
    end

    // TEST MODE BYPASS
    // Same as selecting rst_n_in in test mode, because stable is held low whenever rst_n_in
    // is low. The OR form has no static hazard when test_mode changes with both inputs high.
    assign rst_n_out = stable | (test_mode & rst_n_in);

endmodule
