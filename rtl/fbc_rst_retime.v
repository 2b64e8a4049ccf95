// Reset release retiming
module fbc_rst_retime (
    input  wire clk,
    input  wire rst_sync_n,
    input  wire test_mode,
    output wire rst_n
);

    reg released;

    // Clear at once, release one edge after the synchronizer
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            released <= 1'b0;
        end else begin
            released <= 1'b1;
        end
    end

    // Bypass in test mode, so that scan data in the flop cannot reset the unit
    assign rst_n = test_mode ? rst_sync_n : released;

endmodule
