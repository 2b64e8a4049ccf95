// Classifier testbench
`timescale 1ns/1ps
module fbc_classify_tb;

    localparam LANES = 4;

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

    reg  [LANES-1:0]    cell_valid = 0;
    reg  [48*LANES-1:0] cell_data = 0;
    wire [LANES-1:0]    cell_ready;
    reg                 line_valid = 1'b0;
    reg  [63:0]         line_data = 64'd0;
    wire                line_ready;
    reg  [2:0]          cfg_record_enable = 3'd7;
    wire                rec_valid;
    wire [63:0]         rec_data;
    reg                 rec_ready = 1'b0;
    wire                record_dropped;
    wire                classify_idle;

    integer errors = 0;
    integer per_source = 60;
    integer sent [0:LANES];
    integer got [0:LANES];
    integer dropped = 0;
    integer records = 0;
    integer sink_mode = 0;
    integer list_cycles = 0;
    integer busy_cycles = 0;
    integer k;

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
    assign rst_core_n = u_classify.rst_n;

    fbc_classify #(
        .LANES (LANES)
    ) u_classify (
        .clk               (clk_list),
        .clk_core          (clk_core),
        .rst_sync_n        (rst_sync_n),
        .test_mode         (1'b0),
        .cell_valid        (cell_valid),
        .cell_data         (cell_data),
        .cell_ready        (cell_ready),
        .line_valid        (line_valid),
        .line_data         (line_data),
        .line_ready        (line_ready),
        .cfg_record_enable (cfg_record_enable),
        .rec_valid         (rec_valid),
        .rec_data          (rec_data),
        .rec_ready         (rec_ready),
        .record_dropped    (record_dropped),
        .classify_idle     (classify_idle)
    );

    // Cell event k of lane l: clustered when k is odd
    function [47:0] cell_event(input integer lane, input integer n);
        cell_event = {8'(lane + 1), 16'(n), 8'(n * 3), 5'(n), 1'(n % 2), 4'(n % 16), 6'd0};
    endfunction

    function [63:0] line_event(input integer n);
        line_event = {4'(3 + n % 2), 4'(n % 8), 8'hD0, 16'(n), 8'd0, 8'd0, 4'd0, 12'(n + 100)};
    endfunction

    function [63:0] expected_cell(input integer lane, input integer n);
        reg [47:0] c;
        c = cell_event(lane, n);
        expected_cell = {c[10] ? 4'd2 : 4'd1, 4'(lane), c[47:40], c[39:24], c[23:16], 3'd0, c[15:11],
                         12'd0, c[10] ? c[9:6] : 4'd0};
    endfunction

    // Sample the handshakes half a cycle before each edge
    reg                 tick_seen;
    reg  [LANES-1:0]    cell_ready_seen;
    reg                 line_ready_seen;
    always @(negedge clk_fast) begin
        tick_seen       = list_tick;
        cell_ready_seen = cell_ready;
        line_ready_seen = line_ready;
    end

    // Lanes offer cell events on the fast clock
    always @(posedge clk_core) begin
        if (rst_core_n) begin
            for (k = 0; k < LANES; k = k + 1) begin
                if (tick_seen && cell_valid[k] && cell_ready_seen[k]) sent[k] = sent[k] + 1;
                if (tick_seen || !cell_valid[k]) begin
                    if (sent[k] < per_source && ($urandom % 5 != 0 || sink_mode == 2)) begin
                        cell_valid[k] <= 1'b1;
                        cell_data[48*k +: 48] <= cell_event(k, sent[k]);
                    end else if (!cell_valid[k] || cell_ready_seen[k]) begin
                        cell_valid[k] <= 1'b0;
                    end
                end
            end
        end
    end

    // The spill collector offers line records on the bank clock
    always @(posedge clk_bank) begin
        if (rst_core_n) begin
            if (tick_seen && line_valid && line_ready_seen) sent[LANES] = sent[LANES] + 1;
            if (tick_seen || !line_valid) begin
                if (sent[LANES] < per_source) begin
                    line_valid <= #0.1 1'b1;
                    line_data <= #0.1 line_event(sent[LANES]);
                end else begin
                    line_valid <= #0.1 1'b0;
                end
            end
        end
    end

    // Check each record against its source
    integer source;
    integer n;
    reg [63:0] expected;
    always @(posedge clk_list) begin
        if (rst_core_n) begin
            list_cycles = list_cycles + 1;
            if (rec_valid && rec_ready) begin
                records = records + 1;
                busy_cycles = busy_cycles + 1;
                if (rec_data[63:60] >= 4'd3) begin
                    source = LANES;
                    n = rec_data[47:32];
                    expected = line_event(n);
                end else begin
                    source = rec_data[59:56];
                    n = rec_data[47:32];
                    expected = expected_cell(source, n);
                end
                if (rec_data !== expected) begin
                    errors = errors + 1;
                    $display("FAIL %0t: record %h, expected %h", $time, rec_data, expected);
                end
                if (cfg_record_enable == 3'd7 && n != got[source]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: source %0d gave event %0d, expected %0d", $time, source, n, got[source]);
                end
                got[source] = n + 1;
            end
            if (record_dropped) dropped = dropped + 1;
            case (sink_mode)
                0: rec_ready <= #0.1 ($urandom % 3) != 0;
                default: rec_ready <= #0.1 1'b1;
            endcase
        end
    end

    task expect_true(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    integer start_cycles;
    initial begin
        for (k = 0; k <= LANES; k = k + 1) begin
            sent[k] = 0;
            got[k] = 0;
        end
        $display("fbc_classify_tb: reset");
        #300;
        rst_n = 1'b1;

        $display("fbc_classify_tb: five sources with backpressure");
        wait (records == 5 * per_source);
        repeat (10) @(posedge clk_list);
        expect_true(classify_idle, "classify_idle after the last record");
        expect_true(dropped == 0, "nothing dropped with every kind enabled");

        $display("fbc_classify_tb: full rate");
        sink_mode = 2;
        per_source = 120;
        start_cycles = list_cycles;
        busy_cycles = 0;
        wait (records == 5 * 120);
        expect_true(list_cycles - start_cycles <= 5 * 60 + 8,
                    $sformatf("300 records took %0d list cycles", list_cycles - start_cycles));

        $display("fbc_classify_tb: record enable");
        cfg_record_enable = 3'b101;
        per_source = 180;
        wait (sent[0] == 180 && sent[1] == 180 && sent[2] == 180 && sent[3] == 180 && sent[LANES] == 180);
        repeat (10) @(posedge clk_list);
        expect_true(dropped == 120, $sformatf("clustered events dropped: %0d of 120", dropped));
        expect_true(records == 5 * 120 + 180, $sformatf("records kept %0d", records - 600));

        if (errors == 0) $display("PASS fbc_classify_tb: %0d records, %0d dropped", records, dropped);
        else $display("FAIL fbc_classify_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #300000;
        $display("FAIL fbc_classify_tb: time-out (records %0d)", records);
        $finish;
    end

endmodule
