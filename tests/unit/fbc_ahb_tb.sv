// Fabric and control testbench
`timescale 1ns/1ps
module fbc_ahb_tb;

    localparam LANES = 4;

    reg         hclk = 1'b0;
    reg         clk_bank = 1'b0;
    reg         ahb_hresetn = 1'b0;
    reg         rst_bank_n = 1'b0;
    reg         list_tick = 1'b0;

    reg         ahb_hsel = 1'b0;
    reg  [15:0] ahb_haddr = 16'd0;
    reg  [1:0]  ahb_htrans = 2'd0;
    reg         ahb_hwrite = 1'b0;
    reg  [31:0] ahb_hwdata = 32'd0;
    wire        ahb_hready;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire        ahb_irq;

    wire        cfg_req;
    wire [3:0]  cfg_addr;
    wire [31:0] cfg_data;
    wire        cfg_ack;
    wire        rd_req;
    wire [15:0] rd_addr;
    wire        rd_ack;
    wire [31:0] rd_data;
    wire        rd_error;
    wire        core_in_reset;
    wire        core_ready;
    wire        flush_busy;
    wire        reload_request;

    wire [11:0] cfg_row_thresh;
    wire [11:0] cfg_col_thresh;
    wire [3:0]  cfg_cluster_count;
    wire [3:0]  cfg_row_distance;
    wire [3:0]  cfg_col_distance;
    wire [15:0] cfg_age;
    wire [7:0]  cfg_line_min;
    wire [15:0] cfg_list_timeout;
    wire [2:0]  cfg_record_enable;
    wire        lane_stop;
    wire        lane_drain;
    wire        sweep_start;
    wire        list_close;
    wire [7:0]  rb_valid;
    wire [9:0]  rb_index;
    reg  [7:0]  rb_done = 8'd0;
    reg  [255:0] rb_data = 256'd0;
    reg  [7:0]  clear_done = 8'd0;
    reg  [LANES-1:0] lane_idle = {LANES{1'b1}};
    reg  [7:0]  bank_idle = 8'hFF;
    reg  [2*LANES-1:0] accepted_count = 0;

    integer errors = 0;
    integer checks = 0;

    assign ahb_hready = ahb_hreadyout;

    always #10.000 hclk = ~hclk;
    always #4.629 clk_bank = ~clk_bank;

    // Mark every second bank edge as a list edge
    always @(posedge clk_bank) list_tick <= #0.1 ~list_tick;

    fbc_ahb u_ahb (
        .clk            (hclk),
        .rst_n          (ahb_hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_irq        (ahb_irq),
        .cfg_req        (cfg_req),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .cfg_ack        (cfg_ack),
        .rd_req         (rd_req),
        .rd_addr        (rd_addr),
        .rd_ack         (rd_ack),
        .rd_data        (rd_data),
        .rd_error       (rd_error),
        .core_in_reset  (core_in_reset),
        .core_ready     (core_ready),
        .flush_busy     (flush_busy),
        .reload_request (reload_request)
    );

    fbc_control #(
        .LANES (LANES)
    ) u_control (
        .clk               (clk_bank),
        .clk_core          (clk_bank),
        .rst_sync_n        (rst_bank_n),
        .test_mode         (1'b0),
        .list_tick         (list_tick),
        .cfg_req           (cfg_req),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .cfg_ack           (cfg_ack),
        .rd_req            (rd_req),
        .rd_addr           (rd_addr),
        .rd_ack            (rd_ack),
        .rd_data           (rd_data),
        .rd_error          (rd_error),
        .core_in_reset     (core_in_reset),
        .core_ready        (core_ready),
        .flush_busy        (flush_busy),
        .reload_request    (reload_request),
        .cfg_row_thresh    (cfg_row_thresh),
        .cfg_col_thresh    (cfg_col_thresh),
        .cfg_cluster_count (cfg_cluster_count),
        .cfg_row_distance  (cfg_row_distance),
        .cfg_col_distance  (cfg_col_distance),
        .cfg_age           (cfg_age),
        .cfg_line_min      (cfg_line_min),
        .cfg_list_timeout  (cfg_list_timeout),
        .cfg_record_enable (cfg_record_enable),
        .lane_stop         (lane_stop),
        .lane_drain        (lane_drain),
        .lane_idle         (lane_idle),
        .hash_idle         (1'b1),
        .sweep_start       (sweep_start),
        .bank_idle         (bank_idle),
        .clear_done        (clear_done),
        .spill_idle        (1'b1),
        .list_close        (list_close),
        .classify_idle     (1'b1),
        .list_idle         (1'b1),
        .result_idle       (1'b1),
        .rb_valid          (rb_valid),
        .rb_index          (rb_index),
        .rb_done           (rb_done),
        .rb_data           (rb_data),
        .accepted_count    (accepted_count),
        .fault_written     (1'b0),
        .record_dropped    (1'b0),
        .spill_written     (1'b0)
    );

    // Answer counter readbacks four bank cycles after the request
    integer rb_wait = 0;
    integer rb_count = 0;
    always @(posedge clk_bank) begin
        rb_done <= #0.1 8'd0;
        if (rb_valid != 8'd0 && rb_done == 8'd0) begin
            rb_wait = rb_wait + 1;
            if (rb_wait == 4) begin
                rb_wait = 0;
                rb_count = rb_count + 1;
                rb_done <= #0.1 rb_valid;
                rb_data <= #0.1 {8{22'h2A5A5A, rb_index}};
            end
        end else begin
            rb_wait = 0;
        end
    end

    // Bank clear sweep after each core reset
    always @(posedge clk_bank or negedge rst_bank_n) begin
        if (!rst_bank_n) clear_done <= 8'd0;
        else clear_done <= #0.1 8'hFF;
    end

    // Simulate a flush sweep of 20 cycles in every bank
    integer sweep_left = 0;
    always @(posedge clk_bank) begin
        if (sweep_start) sweep_left = 20;
        else if (sweep_left > 0) sweep_left = sweep_left - 1;
        bank_idle <= #0.1 (sweep_left > 0) ? 8'h00 : 8'hFF;
    end

    task check(input bit condition, input string what);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    task idle_bus;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'd0;
        ahb_hwrite = 1'b0;
    endtask

    // Single transfer with IDLE after it
    task ahb_transfer(input bit write, input [15:0] address, input [31:0] wdata,
                      output [31:0] rdata, output bit error, output integer waits);
        bit first_error_seen;
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        @(posedge hclk);
        #1;
        idle_bus();
        if (write) ahb_hwdata = wdata;
        waits = 0;
        error = 1'b0;
        first_error_seen = 1'b0;
        forever begin
            @(negedge hclk);
            if (ahb_hreadyout) begin
                rdata = ahb_hrdata;
                error = ahb_hresp;
                if (ahb_hresp && !first_error_seen) begin
                    check(0, "ERROR response without its first cycle");
                end
                @(posedge hclk);
                break;
            end
            if (ahb_hresp) first_error_seen = 1'b1;
            else if (first_error_seen) check(0, "hresp dropped inside ERROR");
            waits = waits + 1;
            if (waits > 200) begin
                check(0, "transfer never completes");
                break;
            end
        end
    endtask

    task ahb_write(input [15:0] address, input [31:0] wdata);
        reg [31:0] unused;
        bit error;
        integer waits;
        ahb_transfer(1'b1, address, wdata, unused, error, waits);
        check(!error && waits == 0, $sformatf("write 0x%04h completes with no wait and OKAY", address));
    endtask

    task ahb_read(input [15:0] address, output [31:0] rdata, output bit error, output integer waits);
        ahb_transfer(1'b0, address, 32'd0, rdata, error, waits);
    endtask

    task expect_read(input [15:0] address, input [31:0] expected);
        reg [31:0] value;
        bit error;
        integer waits;
        ahb_read(address, value, error, waits);
        check(value == expected && !error && waits == 0,
              $sformatf("read 0x%04h = 0x%08h (expected 0x%08h, waits %0d)", address, value, expected, waits));
    endtask

    task wait_reload_done;
        integer n;
        reg [31:0] value;
        bit error;
        integer waits;
        for (n = 0; n < 400; n = n + 1) begin
            ahb_read(16'h0008, value, error, waits);
            if (value[0] && !value[2]) break;
        end
        check(value[0] && !value[2], "core ready and reload finished");
    endtask

    // Watch the core copy of ROW_LINE_THRESH for a mix of two values
    reg [11:0] allowed_a = 12'd64;
    reg [11:0] allowed_b = 12'd64;
    reg [11:0] allowed_c = 12'd64;
    always @(posedge clk_bank) begin
        if (rst_bank_n && cfg_row_thresh !== allowed_a && cfg_row_thresh !== allowed_b && cfg_row_thresh !== allowed_c) begin
            check(0, $sformatf("core threshold holds a mixed value 0x%03h", cfg_row_thresh));
        end
    end

    // Check that the lanes stop while a reload is running
    always @(posedge clk_bank) begin
        if (rst_bank_n && (u_control.reload_busy || reload_request) && !lane_stop) begin
            check(0, "lane_stop low during reload");
        end
    end

    reg [31:0] value;
    bit error;
    integer waits;
    integer cut;
    integer n;

    initial begin
        $display("fbc_ahb_tb: reset");
        idle_bus();
        #95;
        ahb_hresetn = 1'b1;
        #200;
        rst_bank_n = 1'b1;

        // First transfer after fabric reset
        $display("fbc_ahb_tb: registers and defaults");
        wait_reload_done();
        expect_read(16'h0000, 32'h46424301);
        expect_read(16'h0004, 32'h0);
        expect_read(16'h0020, 32'd64);
        expect_read(16'h0024, 32'd64);
        expect_read(16'h0028, 32'h00020202);
        expect_read(16'h002C, 32'd2048);
        expect_read(16'h0030, 32'd4);
        expect_read(16'h0034, 32'd4096);
        expect_read(16'h0038, 32'd7);
        expect_read(16'h0014, 32'h0);
        expect_read(16'h0100, 32'h0);
        expect_read(16'h4010, 32'h0);

        allowed_a = 12'h123;
        ahb_write(16'h0020, 32'hFFFF_F123);
        ahb_write(16'h0028, 32'hFFFF_FFFF);
        ahb_write(16'h0038, 32'h0000_0002);
        ahb_write(16'h0000, 32'h1234_5678);
        ahb_write(16'h4000, 32'h1234_5678);
        expect_read(16'h0020, 32'h123);
        expect_read(16'h0028, 32'h000F0F0F);
        expect_read(16'h0038, 32'h2);
        expect_read(16'h0000, 32'h46424301);
        repeat (40) @(posedge hclk);
        check(cfg_row_thresh == 12'h123, "core copy of ROW_LINE_THRESH");
        check(cfg_cluster_count == 4'hF && cfg_row_distance == 4'hF && cfg_col_distance == 4'hF, "core copy of CLUSTER");
        check(cfg_record_enable == 3'd2, "core copy of RECORD_ENABLE");

        // Back-to-back write then read of one register, and IDLE cycles
        $display("fbc_ahb_tb: pipelined transfers and IDLE");
        @(posedge hclk);
        #1;
        ahb_hsel = 1'b1; ahb_htrans = 2'b10; ahb_hwrite = 1'b1; ahb_haddr = 16'h0030;
        @(posedge hclk);
        #1;
        ahb_hwdata = 32'h0000_0099; ahb_hwrite = 1'b0; ahb_haddr = 16'h0030;
        @(negedge hclk);
        check(ahb_hreadyout, "write data phase has no wait");
        @(posedge hclk);
        #1;
        ahb_hsel = 1'b1; ahb_htrans = 2'b00; ahb_haddr = 16'h8000;
        @(negedge hclk);
        check(ahb_hreadyout && ahb_hrdata == 32'h99 && !ahb_hresp, "read right after write returns new value");
        @(posedge hclk);
        #1;
        ahb_hsel = 1'b0; ahb_htrans = 2'b10; ahb_haddr = 16'h8000;
        for (n = 0; n < 4; n = n + 1) begin
            @(negedge hclk);
            check(ahb_hreadyout && !ahb_hresp, "IDLE or unselected transfer never waits");
            @(posedge hclk);
            #1;
        end
        idle_bus();
        expect_read(16'h0030, 32'h99);

        // Core reads
        $display("fbc_ahb_tb: core reads with wait states");
        ahb_read(16'h8000 + 16'h3000 + 16'd4 * 16'd77, value, error, waits);
        check(!error && waits > 2 && waits < 20 && value == {22'h2A5A5A, 10'd77},
              $sformatf("counter readback 0x%08h after %0d waits", value, waits));
        check(rb_count == 1, "one readback issued");
        ahb_read(16'h4000, value, error, waits);
        check(!error && waits > 2 && value == 32'd0, $sformatf("STAT_ACCEPTED 0x%08h after %0d waits", value, waits));
        ahb_read(16'h4004, value, error, waits);
        check(!error && waits > 2, "STAT_FAULTS read");

        // Core read while not ready gives ERROR
        $display("fbc_ahb_tb: core read during reset and reload");
        rst_bank_n = 1'b0;
        ahb_read(16'h8004, value, error, waits);
        check(error, "core read during core reset ends with ERROR");
        #200;
        rst_bank_n = 1'b1;
        ahb_read(16'h8008, value, error, waits);
        check(error, "core read during the reload ends with ERROR");
        wait_reload_done();
        check(cfg_row_thresh == 12'h123 && cfg_line_min == 8'h99 && cfg_record_enable == 3'd2,
              "reload after core reset restores the programmed values");
        ahb_read(16'h800C, value, error, waits);
        check(!error && value == {22'h2A5A5A, 10'd3}, "core read after reload");

        // Core reset in the middle of a pending core read
        rb_count = 0;
        fork
            ahb_read(16'h9000, value, error, waits);
            begin
                @(posedge rd_req);
                #3;
                rst_bank_n = 1'b0;
                #200;
                rst_bank_n = 1'b1;
            end
        join
        check(error, "core reset during a core read ends with ERROR");
        wait_reload_done();
        ahb_read(16'h9004, value, error, waits);
        check(!error && value == {22'h2A5A5A, 10'd1}, "next core read after the interrupted one");

        // Fabric reset in each phase of a configuration transfer
        $display("fbc_ahb_tb: fabric reset during a configuration transfer");
        allowed_b = 12'h0C8;
        for (cut = 0; cut < 12; cut = cut + 1) begin
            ahb_write(16'h0020, 32'h0000_0123);
            wait_reload_done();
            repeat (30) @(posedge hclk);
            ahb_write(16'h0020, 32'h0000_00C8);
            repeat (cut) @(posedge hclk);
            #2;
            ahb_hresetn = 1'b0;
            repeat (4) @(posedge hclk);
            #1;
            ahb_hresetn = 1'b1;
            expect_read(16'h0020, 32'd64);
            wait_reload_done();
            repeat (20) @(posedge hclk);
            check(cfg_row_thresh == 12'd64, $sformatf("core copy back to default after fabric reset (cut %0d)", cut));
        end

        // Reload after a fabric reset alone
        $display("fbc_ahb_tb: reload after fabric reset");
        ahb_write(16'h0034, 32'h0000_0010);
        repeat (30) @(posedge hclk);
        check(cfg_list_timeout == 16'h10, "LIST_TIMEOUT sent");
        #2;
        ahb_hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #1;
        ahb_hresetn = 1'b1;
        ahb_read(16'h0008, value, error, waits);
        check(value[2], "STATUS.RELOAD_BUSY after fabric reset");
        wait_reload_done();
        check(cfg_list_timeout == 16'd4096 && cfg_age == 16'd2048, "core copies match the fabric defaults");

        // Flush with its interrupt
        $display("fbc_ahb_tb: flush");
        ahb_write(16'h0010, 32'h1);
        ahb_write(16'h0004, 32'h1);
        expect_read(16'h0004, 32'h1);
        ahb_write(16'h0004, 32'h1);
        for (n = 0; n < 400; n = n + 1) begin
            ahb_read(16'h0004, value, error, waits);
            if (value == 0) break;
        end
        check(value == 0, "CTRL.FLUSH falls");
        check(ahb_irq, "FLUSH_DONE raises the interrupt");
        expect_read(16'h000C, 32'h3);
        ahb_write(16'h000C, 32'h1);
        @(posedge hclk);
        @(negedge hclk);
        check(!ahb_irq, "RW1C clears the interrupt");
        expect_read(16'h000C, 32'h2);
        check(flush_steps == 8, $sformatf("flush visited its steps in order (%0d)", flush_steps));

        if (errors == 0) $display("PASS fbc_ahb_tb: %0d checks", checks);
        else $display("FAIL fbc_ahb_tb: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    // Follow the flush steps
    integer flush_steps = 0;
    reg [3:0] last_state = 4'd0;
    always @(posedge clk_bank) begin
        if (u_control.flush_state != last_state) begin
            if (u_control.flush_state != 4'd0) begin
                flush_steps = flush_steps + 1;
                if (u_control.flush_state != last_state + 4'd1) check(0, "flush step out of order");
            end
            last_state = u_control.flush_state;
        end
    end

    initial begin
        #2000000;
        $display("FAIL fbc_ahb_tb: time-out");
        $finish;
    end

endmodule
