// Core reset generator
module fbc_rstgen (
    input  wire clk_core,
    input  wire clk_bank,
    input  wire clk_list,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_fast_n,
    output wire rst_gate_n,
    output wire rst_bank_n,
    output wire rst_list_n
);

    reg bank_release;
    reg list_release;

    // Synchronize the release to the fast clock behind its gate
    fbc_rst_sync u_rst_sync (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (rst_fast_n),
        .synced_n   (rst_gate_n)
    );

    // Release the divided domains at their first edge
    // Tie each flop's input high. The divided clocks start dividing only after rst_fast_n
    // releases, so one flop per domain is enough, and only the synchronizer sees the raw reset.
    always @(posedge clk_bank or negedge rst_fast_n) begin
        if (!rst_fast_n) begin
            bank_release <= 1'b0;
        end else begin
            bank_release <= 1'b1;
        end
    end

    always @(posedge clk_list or negedge rst_fast_n) begin
        if (!rst_fast_n) begin
            list_release <= 1'b0;
        end else begin
            list_release <= 1'b1;
        end
    end

    // Bypass in test mode
    assign rst_bank_n = test_mode ? rst_n : bank_release;
    assign rst_list_n = test_mode ? rst_n : list_release;

endmodule
