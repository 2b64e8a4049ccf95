// List builder testbench
`timescale 1ns/1ps
module fbc_list_tb;

    reg         clk_fast = 1'b0;
    reg         rst_n = 1'b0;
    wire        clk_core;
    wire        clk_bank;
    wire        clk_list;
    wire        bank_tick;
    wire        list_tick;
    wire        hclk_int;
    wire        rst_sync_n;
    wire        rst_gate_n;
    wire        rst_core_n;

    reg         rec_valid = 1'b0;
    reg  [63:0] rec_data = 64'd0;
    wire        rec_ready;
    reg  [15:0] cfg_list_timeout = 16'd0;
    reg         list_close = 1'b0;
    wire        list_idle;
    wire        fault_written;
    wire        list_drain_valid;
    wire [63:0] list_drain_data;
    reg         list_drain_ready = 1'b0;

    wire        listbank0_enable;
    wire        listbank0_write_enable;
    wire [8:0]  listbank0_address;
    wire [63:0] listbank0_write_data;
    wire [63:0] listbank0_read_data;
    wire        listbank1_enable;
    wire        listbank1_write_enable;
    wire [8:0]  listbank1_address;
    wire [63:0] listbank1_write_data;
    wire [63:0] listbank1_read_data;

    integer errors = 0;
    integer sent = 0;
    integer to_send = 0;
    integer received = 0;
    integer written = 0;
    integer list_cycle = 0;
    integer first_write_cycle = -1;
    integer first_drain_cycle = -1;
    integer ready_low_cycles = 0;
    integer sink_mode = 0;

    always #2.3145 clk_fast = ~clk_fast;

    fbc_clkgen u_clkgen (
        .clk_fast   (clk_fast),
        .rst_sync_n (rst_sync_n),
        .rst_gate_n (rst_gate_n),
        .test_mode  (1'b0),
        .hclk       (1'b0),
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
        .test_mode  (1'b0),
        .rst_sync_n (rst_sync_n),
        .rst_gate_n (rst_gate_n)
    );

    // Run the bench's own processes on the unit's retimed reset
    assign rst_core_n = u_list.rst_n;

    fbc_list u_list (
        .clk                    (clk_list),
        .clk_core               (clk_core),
        .rst_sync_n             (rst_sync_n),
        .test_mode              (1'b0),
        .rec_valid              (rec_valid),
        .rec_data               (rec_data),
        .rec_ready              (rec_ready),
        .cfg_list_timeout       (cfg_list_timeout),
        .list_close             (list_close),
        .list_idle              (list_idle),
        .fault_written          (fault_written),
        .list_drain_valid       (list_drain_valid),
        .list_drain_data        (list_drain_data),
        .list_drain_ready       (list_drain_ready),
        .listbank0_enable       (listbank0_enable),
        .listbank0_write_enable (listbank0_write_enable),
        .listbank0_address      (listbank0_address),
        .listbank0_write_data   (listbank0_write_data),
        .listbank0_read_data    (listbank0_read_data),
        .listbank1_enable       (listbank1_enable),
        .listbank1_write_enable (listbank1_write_enable),
        .listbank1_address      (listbank1_address),
        .listbank1_write_data   (listbank1_write_data),
        .listbank1_read_data    (listbank1_read_data)
    );

    fbc_sram_1p u_listbank0 (
        .clk          (clk_list),
        .enable       (listbank0_enable),
        .write_enable (listbank0_write_enable),
        .address      (listbank0_address),
        .write_data   (listbank0_write_data),
        .read_data    (listbank0_read_data)
    );

    fbc_sram_1p u_listbank1 (
        .clk          (clk_list),
        .enable       (listbank1_enable),
        .write_enable (listbank1_write_enable),
        .address      (listbank1_address),
        .write_data   (listbank1_write_data),
        .read_data    (listbank1_read_data)
    );

    // Offer records in the list domain
    always @(posedge clk_list) begin
        list_cycle <= list_cycle + 1;
        if (rst_core_n) begin
            if (rec_valid && rec_ready) begin
                if (sent < 1024 && u_list.fill_bank != ((sent / 512) % 2)) begin
                    errors = errors + 1;
                    $display("FAIL %0t: record %0d written into bank %0d", $time, sent, u_list.fill_bank);
                end
                sent = sent + 1;
                if (first_write_cycle < 0) first_write_cycle = list_cycle;
            end
            if (!rec_ready && rec_valid) ready_low_cycles = ready_low_cycles + 1;
            rec_valid <= #0.1 (sent < to_send);
            rec_data <= #0.1 {4'h1, 28'd0, 32'(sent)};
            if (fault_written) written = written + 1;
        end
    end

    // Drain in the fast domain at list edges
    always @(posedge clk_core) begin
        if (rst_core_n) begin
            if (list_tick && list_drain_valid && list_drain_ready) begin
                if (list_drain_data !== {4'h1, 28'd0, 32'(received)}) begin
                    errors = errors + 1;
                    $display("FAIL %0t: drained %h, expected record %0d", $time, list_drain_data, received);
                end
                if (first_drain_cycle < 0) first_drain_cycle = list_cycle;
                received = received + 1;
            end
            case (sink_mode)
                0: list_drain_ready <= #0.1 1'b1;
                1: list_drain_ready <= #0.1 1'b0;
                default: list_drain_ready <= #0.1 ($urandom % 3) != 0;
            endcase
        end
    end

    task expect_true(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    task wait_list_cycles(input integer n);
        repeat (n) @(posedge clk_list);
    endtask

    initial begin
        $display("fbc_list_tb: reset");
        #300;
        rst_n = 1'b1;
        wait_list_cycles(4);

        // Full banks swap at 512 with the drain running
        $display("fbc_list_tb: 1100 records with the drain running");
        sink_mode = 0;
        to_send = 1100;
        wait (sent == to_send);
        list_close = 1'b1;
        wait (list_idle && received == to_send);
        list_close = 1'b0;
        expect_true(ready_low_cycles == 0, $sformatf("rec_ready fell %0d times while a bank drained", ready_low_cycles));
        expect_true(written == 1100, $sformatf("fault_written pulses %0d", written));

        // Both banks closed
        $display("fbc_list_tb: both banks closed");
        sink_mode = 1;
        ready_low_cycles = 0;
        to_send = 2300;
        wait_list_cycles(1200);
        expect_true(sent == 1100 + 1024, $sformatf("records taken with both banks closed: %0d", sent - 1100));
        expect_true(!rec_ready, "rec_ready low with both banks closed");
        sink_mode = 2;
        wait (sent == to_send);
        list_close = 1'b1;
        wait (list_idle && received == to_send);
        list_close = 1'b0;

        // Timeout
        $display("fbc_list_tb: timeout");
        sink_mode = 0;
        cfg_list_timeout = 16'd40;
        first_write_cycle = -1;
        first_drain_cycle = -1;
        to_send = 2305;
        wait_list_cycles(100);
        expect_true(received == 2305, "records drained after the timeout");
        expect_true(first_drain_cycle - first_write_cycle >= 40 && first_drain_cycle - first_write_cycle <= 46,
                    $sformatf("first drain %0d list cycles after the first write", first_drain_cycle - first_write_cycle));
        expect_true(list_idle, "list_idle after the timeout drain");

        // Close on request
        $display("fbc_list_tb: close on request");
        cfg_list_timeout = 16'd0;
        to_send = 2308;
        wait_list_cycles(60);
        expect_true(received == 2305, "no drain without close or timeout");
        list_close = 1'b1;
        wait_list_cycles(20);
        list_close = 1'b0;
        expect_true(received == 2308 && list_idle, "drain after list_close");

        if (errors == 0) $display("PASS fbc_list_tb: %0d records", received);
        else $display("FAIL fbc_list_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL fbc_list_tb: time-out (sent %0d, received %0d)", sent, received);
        $finish;
    end

endmodule
