// Core reset generator
module fbc_rstgen (
    input  wire clk_core,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n,
    output wire rst_gate_n
);

    // Synchronize the release to the fast clock behind its gate
    // Every unit and the divider retime the release with a flop of their own on clk_core, so the
    // synchronizer's output has few loads and each unit's reset tree stays local.
    fbc_rst_sync u_rst_sync (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (rst_sync_n),
        .synced_n   (rst_gate_n)
    );

endmodule
