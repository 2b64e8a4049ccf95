// Clock multiplexer
module fbc_clk_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    sg13g2_mux2_2 u_cell (
        .X  (clk_out),
        .A0 (clk0),
        .A1 (clk1),
        .S  (select)
    );

endmodule
