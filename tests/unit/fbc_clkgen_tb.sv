// Clock and reset generator testbench
`timescale 1ns/1ps
module fbc_clkgen_tb;

    reg  clk_fast = 1'b0;
    reg  hclk = 1'b0;
    reg  rst_n = 1'b1;
    reg  test_mode = 1'b0;
    wire clk_core;
    wire clk_bank;
    wire clk_list;
    wire bank_tick;
    wire list_tick;
    wire hclk_int;
    wire rst_sync_n;
    wire rst_gate_n;
    wire divider_rst_n;

    integer errors = 0;
    integer fast_edges = 0;
    integer bank_edges = 0;
    integer list_edges = 0;
    integer hclk_edges = 0;
    integer last_fast_bank = 0;
    integer last_fast_list = 0;
    integer release_edge = -1;
    integer first_bank_edge = -1;
    integer first_list_edge = -1;
    integer gate_release_edge = -1;
    reg     bank_tick_at_edge;
    reg     list_tick_at_edge;

    always #2.3145 clk_fast = ~clk_fast;
    always #10 hclk = ~hclk;

    fbc_clkgen u_clkgen (
        .clk_fast   (clk_fast),
        .rst_sync_n (rst_sync_n),
        .rst_gate_n (rst_gate_n),
        .test_mode  (test_mode),
        .hclk       (hclk),
        .clk_core   (clk_core),
        .clk_bank   (clk_bank),
        .clk_list   (clk_list),
        .bank_tick  (bank_tick),
        .list_tick  (list_tick),
        .hclk_int   (hclk_int)
    );

    fbc_rstgen u_rstgen (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n),
        .rst_gate_n (rst_gate_n)
    );

    // Watch the divider's own retimed reset
    assign divider_rst_n = u_clkgen.rst_n;

    task expect_true(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    integer edges_before;

    // Sample the ticks and the reset just before each fast edge
    reg dividing = 1'b0;
    always @(negedge clk_fast) begin
        bank_tick_at_edge = bank_tick;
        list_tick_at_edge = list_tick;
        dividing = divider_rst_n;
    end

    always @(posedge clk_fast) begin
        fast_edges = fast_edges + 1;
        #0.01;
        if (divider_rst_n && release_edge < 0) release_edge = fast_edges;
        if (rst_gate_n && gate_release_edge < 0) gate_release_edge = fast_edges;
    end

    always @(posedge clk_core) begin
        expect_true(clk_fast === 1'b1, "clk_core edge without a fast edge");
    end

    always @(posedge clk_bank) begin
        #0.01;
        bank_edges = bank_edges + 1;
        if (first_bank_edge < 0 && dividing) first_bank_edge = fast_edges;
        if (!test_mode && dividing) begin
            expect_true(bank_tick_at_edge === 1'b1, "bank edge without bank_tick");
            if (bank_edges > 1 && fast_edges > release_edge + 2) expect_true(fast_edges - last_fast_bank == 2, "bank edges two fast edges apart");
        end
        last_fast_bank = fast_edges;
    end

    always @(posedge clk_list) begin
        #0.01;
        list_edges = list_edges + 1;
        if (first_list_edge < 0 && dividing) first_list_edge = fast_edges;
        if (!test_mode && dividing) begin
            expect_true(list_tick_at_edge === 1'b1, "list edge without list_tick");
            expect_true(bank_tick_at_edge === 1'b1, "list edge is not a bank edge");
            if (list_edges > 1 && fast_edges > release_edge + 4) expect_true(fast_edges - last_fast_list == 4, "list edges four fast edges apart");
        end
        last_fast_list = fast_edges;
    end

    // Every tick must end at a divided edge
    always @(posedge clk_fast) begin
        #0.01;
        if (!test_mode && dividing) begin
            expect_true(bank_tick_at_edge === (clk_bank === 1'b1), "bank_tick and clk_bank disagree");
            expect_true(list_tick_at_edge === (clk_list === 1'b1), "list_tick and clk_list disagree");
        end
    end

    // Check the high phase of the divided clocks
    realtime bank_rise;
    always @(posedge clk_bank) bank_rise = $realtime;
    always @(negedge clk_bank) begin
        if (!test_mode && $realtime > 10) expect_true(($realtime - bank_rise) > 2.2 && ($realtime - bank_rise) < 2.4, "clk_bank high for half a fast period");
    end

    always @(posedge hclk_int) hclk_edges = hclk_edges + 1;

    // Sample the ticks from the gated clocks as the core flops do
    // A gated edge that the simulator orders after the divider update would show here.
    reg core_sample = 1'b0;
    reg fast_sample = 1'b0;
    reg bank_list_sample = 1'b0;
    realtime bank_time = 0;
    realtime list_time = 0;
    always @(posedge clk_core) core_sample <= bank_tick;
    always @(posedge clk_fast) fast_sample <= bank_tick;
    always @(posedge clk_bank) bank_list_sample <= list_tick;
    always @(posedge clk_bank) bank_time = $realtime;
    always @(posedge clk_list) list_time = $realtime;
    always @(negedge clk_fast) begin
        if (!test_mode && divider_rst_n && bank_edges > 1 && fast_edges > release_edge + 4) begin
            expect_true(core_sample === fast_sample, "clk_core flop sees a different bank_tick than a clk_fast flop");
            if ($realtime - bank_time < 3.0) begin
                expect_true(bank_list_sample === (list_time == bank_time), "list_tick at a bank edge does not mark a list edge");
            end
        end
    end

    initial begin
        $display("fbc_clkgen_tb: reset");
        #1;
        rst_n = 1'b0;
        #20;
        bank_edges = 0;
        list_edges = 0;
        first_bank_edge = -1;
        first_list_edge = -1;
        edges_before = fast_edges;
        #79;
        expect_true(bank_edges == fast_edges - edges_before && list_edges == bank_edges, "divided clocks follow the fast clock in reset");
        expect_true(rst_sync_n === 1'b0 && rst_gate_n === 1'b0 && divider_rst_n === 1'b0, "resets asserted");
        #1.1;
        rst_n = 1'b1;

        $display("fbc_clkgen_tb: edges and ticks");
        #500;
        expect_true(first_bank_edge == release_edge + 2, $sformatf("first bank edge %0d fast edges after release", first_bank_edge - release_edge));
        expect_true(first_list_edge == release_edge + 4, $sformatf("first list edge %0d fast edges after release", first_list_edge - release_edge));
        expect_true(release_edge == gate_release_edge + 1, "divider released one fast edge after the gates close");
        expect_true(bank_edges > 50 && list_edges > 25, "divided clocks run");

        $display("fbc_clkgen_tb: reset assert");
        #0.7;
        rst_n = 1'b0;
        #0.1;
        expect_true(rst_sync_n === 1'b0 && rst_gate_n === 1'b0 && divider_rst_n === 1'b0, "resets assert at once");
        #100;
        edges_before = fast_edges;
        bank_edges = 0;
        #100;
        expect_true(bank_edges == fast_edges - edges_before, "clk_bank follows the fast clock in reset");

        $display("fbc_clkgen_tb: test mode");
        test_mode = 1'b1;
        #0.1;
        expect_true(rst_sync_n === 1'b0 && divider_rst_n === 1'b0, "test mode passes the reset pin");
        rst_n = 1'b1;
        #0.1;
        expect_true(rst_sync_n === 1'b1 && divider_rst_n === 1'b1, "test mode bypasses the synchronizer and the retiming flop");
        edges_before = fast_edges;
        bank_edges = 0;
        list_edges = 0;
        hclk_edges = 0;
        #100;
        expect_true(bank_edges == fast_edges - edges_before && list_edges == bank_edges, "every gate passes every edge in test mode");
        expect_true(hclk_edges == bank_edges, "hclk_int runs on clk_fast in test mode");
        test_mode = 1'b0;
        bank_edges = 0;
        list_edges = 0;
        hclk_edges = 0;
        #200;
        expect_true(hclk_edges == 10, $sformatf("hclk_int follows hclk (%0d edges)", hclk_edges));

        if (errors == 0) $display("PASS fbc_clkgen_tb");
        else $display("FAIL fbc_clkgen_tb: %0d errors", errors);
        $finish;
    end

endmodule
