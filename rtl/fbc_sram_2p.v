// Two-port counter SRAM
module fbc_sram_2p (
    input  wire        clk_a,
    input  wire        read_enable,
    input  wire [9:0]  read_address,
    output wire [31:0] read_data,
    input  wire        clk_b,
    input  wire        write_enable,
    input  wire [9:0]  write_address,
    input  wire [31:0] write_data
);

    // Read on port A, write on port B
    // Tie A_DLY and B_DLY high, as the macro datasheet requires.
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem (
        .A_CLK       (clk_a),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       (32'b0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'b0),
        .A_BIST_DIN  (32'b0),
        .A_BIST_BM   (32'b0),
        .B_CLK       (clk_b),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'b0),
        .B_BIST_DIN  (32'b0),
        .B_BIST_BM   (32'b0)
    );

endmodule
