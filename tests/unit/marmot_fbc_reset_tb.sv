// Core reset release testbench
`timescale 1ns/1ps
module marmot_fbc_reset_tb;

    localparam LANES = 3;
    localparam UNITS = 18;
    localparam RELEASE_EDGES = 3;
    localparam READY_EDGES = 2060;

    reg clk_fast = 1'b0;
    reg hclk = 1'b0;
    reg rst_n = 1'b0;
    reg ahb_hresetn = 1'b0;
    reg test_mode = 1'b0;

    wire [LANES-1:0] lane_ready;
    wire             res_valid;
    wire [63:0]      res_data;
    wire             ahb_hreadyout;
    wire             ahb_hresp;
    wire [31:0]      ahb_hrdata;
    wire             ahb_irq;
    wire [15:0]      scan_out;

    always #2.3145 clk_fast = ~clk_fast;

    initial begin
        #3.7;
        forever #10 hclk = ~hclk;
    end

    marmot_fbc #(
        .LANES (LANES)
    ) dut (
        .clk_fast      (clk_fast),
        .rst_n         (rst_n),
        .lane_valid    ({LANES{1'b0}}),
        .lane_data     ({64 * LANES{1'b0}}),
        .lane_ready    (lane_ready),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_ready     (1'b1),
        .hclk          (hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'd0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_irq       (ahb_irq),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Gather the reset of every unit and of the divider
    wire [UNITS-1:0] unit_rst_n = {
        dut.u_clkgen.rst_n,
        dut.g_lane[0].u_lane.rst_n,
        dut.g_lane[1].u_lane.rst_n,
        dut.g_lane[2].u_lane.rst_n,
        dut.u_hash.rst_n,
        dut.g_bank[0].u_bank.rst_n,
        dut.g_bank[1].u_bank.rst_n,
        dut.g_bank[2].u_bank.rst_n,
        dut.g_bank[3].u_bank.rst_n,
        dut.g_bank[4].u_bank.rst_n,
        dut.g_bank[5].u_bank.rst_n,
        dut.g_bank[6].u_bank.rst_n,
        dut.g_bank[7].u_bank.rst_n,
        dut.u_spill.rst_n,
        dut.u_control.rst_n,
        dut.u_classify.rst_n,
        dut.u_list.rst_n,
        dut.u_result.rst_n
    };

    integer errors = 0;
    integer checks = 0;
    integer fast_edges = 0;
    integer rise_edge = 0;
    integer ready_edge = -1;
    integer release_edge [UNITS];
    integer u;
    integer v;

    task expect_true(input bit condition, input string what);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // Count fast edges and note the edge after which each reset and lane_ready rose
    always @(posedge clk_fast) begin
        fast_edges = fast_edges + 1;
        #0.1;
        for (v = 0; v < UNITS; v = v + 1) begin
            if (unit_rst_n[v] === 1'b1 && release_edge[v] < 0) release_edge[v] = fast_edges - rise_edge;
        end
        if (lane_ready === {LANES{1'b1}} && ready_edge < 0) ready_edge = fast_edges - rise_edge;
    end

    // Release rst_n at a given offset after a fast edge and check every unit and lane_ready
    task release_at(input real offset_ns, input real low_ns);
        integer first;
        integer last;
        @(posedge clk_fast);
        #0.5;
        rst_n = 1'b0;
        #0.1;
        expect_true(unit_rst_n === {UNITS{1'b0}}, "every unit reset asserted without a clock edge");
        #(low_ns - 0.1);
        @(posedge clk_fast);
        #(offset_ns);
        for (u = 0; u < UNITS; u = u + 1) release_edge[u] = -1;
        ready_edge = -1;
        rise_edge = fast_edges;
        rst_n = 1'b1;
        wait (ready_edge >= 0 || fast_edges > rise_edge + 3000);
        first = release_edge[0];
        last = release_edge[0];
        for (u = 1; u < UNITS; u = u + 1) begin
            if (release_edge[u] < first) first = release_edge[u];
            if (release_edge[u] > last) last = release_edge[u];
        end
        $display("marmot_fbc_reset_tb: rst_n rose %0.2f ns after a fast edge; units left reset after fast edges %0d to %0d, lane_ready rose after edge %0d",
                 offset_ns, first, last, ready_edge);
        expect_true(first == last, "every unit leaves reset at the same fast edge");
        expect_true(first == RELEASE_EDGES, $sformatf("units left reset after fast edge %0d, not %0d", first, RELEASE_EDGES));
        expect_true(ready_edge == READY_EDGES, $sformatf("lane_ready rose after fast edge %0d, not %0d", ready_edge, READY_EDGES));
    endtask

    initial begin
        $display("marmot_fbc_reset_tb: power-on");
        #100;
        ahb_hresetn = 1'b1;
        #200;
        rst_n = 1'b1;
        wait (lane_ready === {LANES{1'b1}});

        $display("marmot_fbc_reset_tb: releases at four phases of the fast clock");
        release_at(0.4, 200.0);
        release_at(1.9, 200.0);
        release_at(3.3, 263.0);
        release_at(4.5, 200.0);

        $display("marmot_fbc_reset_tb: test mode");
        @(posedge clk_fast);
        #0.5;
        rst_n = 1'b0;
        #100;
        test_mode = 1'b1;
        #100;
        rst_n = 1'b1;
        #0.1;
        expect_true(unit_rst_n === {UNITS{1'b1}}, "rst_n releases every unit at once in test mode");
        #50;
        rst_n = 1'b0;
        #0.1;
        expect_true(unit_rst_n === {UNITS{1'b0}}, "rst_n asserts every unit reset at once in test mode");

        if (errors == 0) begin
            $display("PASS marmot_fbc_reset_tb: %0d checks", checks);
            $finish;
        end
        $fatal(1, "FAIL marmot_fbc_reset_tb: %0d of %0d checks failed", errors, checks);
    end

    initial begin
        #200000;
        $fatal(1, "FAIL marmot_fbc_reset_tb: time-out");
    end

endmodule
