// Core clock divider
module fbc_clkgen (
    input  wire clk_fast,
    input  wire rst_sync_n,
    input  wire rst_gate_n,
    input  wire test_mode,
    input  wire hclk,
    output wire clk_core,
    output wire clk_bank,
    output wire clk_list,
    output reg  bank_tick,
    output reg  list_tick,
    output wire hclk_int
);

    reg phase;
    wire rst_n;
    wire bank_enable;
    wire list_enable;

    // Retime the core reset release beside the divider
    // The counter then leaves reset at the same fast edge as every unit.
    fbc_rst_retime u_rst_retime (
        .clk        (clk_core),
        .rst_sync_n (rst_sync_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n)
    );

    // Count fast cycles
    // Use bank_tick as the low phase bit and mark the last of four cycles with list_tick. The counter runs
    // behind the always-enabled fast gate, so its flops hang on the fast trunk with the registers that read
    // the ticks, rather than on the clock pin ahead of the gates.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= 1'b0;
            bank_tick <= 1'b0;
            list_tick <= 1'b0;
        end else begin
            phase     <= phase ^ bank_tick;
            bank_tick <= ~bank_tick;
            list_tick <= ~bank_tick & phase;
        end
    end

    // Run the divided clocks at the fast rate during a core reset
    // Their flops then see clock edges while the reset is low, so every one is reset even where a
    // simulation starts with the reset already low and no edge on it. The enables take the synchronizer's
    // own output rather than the retimed reset, whose path would be a fast period less the insertion
    // with a flop and a buffer tree on top. The gates therefore close one fast edge before the counter
    // leaves reset, and the first divided edges come two and four fast edges after the release. In test
    // mode the gates pass every edge.
    assign bank_enable = bank_tick | ~rst_gate_n;
    assign list_enable = list_tick | ~rst_gate_n;

    // Gate the three core clocks
    fbc_clk_gate u_fast_gate (
        .clk         (clk_fast),
        .enable      (1'b1),
        .test_enable (test_mode),
        .gated_clk   (clk_core)
    );

    fbc_clk_gate u_bank_gate (
        .clk         (clk_fast),
        .enable      (bank_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_bank)
    );

    fbc_clk_gate u_list_gate (
        .clk         (clk_fast),
        .enable      (list_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_list)
    );

    // Run the fabric on the fast clock in test mode
    fbc_clk_mux u_hclk_mux (
        .clk0    (hclk),
        .clk1    (clk_fast),
        .select  (test_mode),
        .clk_out (hclk_int)
    );

endmodule
