// Result stage testbench
`timescale 1ns/1ps
module fbc_result_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg  [1:0]  phase = 2'd0;
    wire        bank_tick = phase[0];
    wire        list_tick = (phase == 2'd3);

    reg         list_drain_valid = 1'b0;
    reg  [63:0] list_drain_data = 64'd0;
    wire        list_drain_ready;
    reg         spill_drain_valid = 1'b0;
    reg  [63:0] spill_drain_data = 64'd0;
    wire        spill_drain_ready;
    wire        res_valid;
    wire [63:0] res_data;
    reg         res_ready = 1'b0;
    wire        result_idle;

    integer errors = 0;
    integer list_sent = 0;
    integer spill_sent = 0;
    integer list_seen = 0;
    integer spill_seen = 0;
    integer total = 400;
    integer mode = 0;
    integer cycle = 0;

    always #2.3145 clk = ~clk;

    fbc_result u_result (
        .clk               (clk),
        .rst_sync_n        (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .bank_tick         (bank_tick),
        .list_tick         (list_tick),
        .list_drain_valid  (list_drain_valid),
        .list_drain_data   (list_drain_data),
        .list_drain_ready  (list_drain_ready),
        .spill_drain_valid (spill_drain_valid),
        .spill_drain_data  (spill_drain_data),
        .spill_drain_ready (spill_drain_ready),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .res_ready         (res_ready),
        .result_idle       (result_idle)
    );

    // Divider phase as in the clock generator
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) phase <= 2'd0;
        else phase <= phase + 2'd1;
    end

    // List source, one record per list edge at most
    always @(posedge clk) begin
        if (rst_n && list_tick) begin
            if (list_drain_valid && list_drain_ready) begin
                list_sent <= list_sent + 1;
                list_drain_valid <= (list_sent + 1 < total) && ($urandom % 4 != 0);
                list_drain_data <= {4'hA, 28'd0, 32'(list_sent + 1)};
            end else if (!list_drain_valid && list_sent < total && ($urandom % 4 != 0)) begin
                list_drain_valid <= 1'b1;
                list_drain_data <= {4'hA, 28'd0, 32'(list_sent)};
            end
        end
    end

    // Spill source, at bank edges
    always @(posedge clk) begin
        if (rst_n && bank_tick) begin
            if (spill_drain_valid && spill_drain_ready) begin
                spill_sent <= spill_sent + 1;
                spill_drain_valid <= (spill_sent + 1 < total) && ($urandom % 3 != 0);
                spill_drain_data <= {4'h5, 28'd0, 32'(spill_sent + 1)};
            end else if (!spill_drain_valid && spill_sent < total && ($urandom % 3 != 0)) begin
                spill_drain_valid <= 1'b1;
                spill_drain_data <= {4'h5, 28'd0, 32'(spill_sent)};
            end
        end
    end

    // Toggle res_ready every cycle, then in other patterns
    always @(posedge clk) begin
        cycle <= cycle + 1;
        case (mode)
            0: res_ready <= ~res_ready;
            1: res_ready <= ($urandom % 2) == 0;
            2: res_ready <= 1'b1;
            default: res_ready <= (cycle % 7) == 0;
        endcase
    end

    // Check order, loss and duplicates per stream
    reg [63:0] held_data;
    reg        held = 1'b0;
    always @(posedge clk) begin
        if (rst_n) begin
            if (held && (!res_valid || res_data !== held_data)) begin
                errors = errors + 1;
                $display("FAIL %0t: res_data changed while res_valid waited", $time);
            end
            held = res_valid && !res_ready;
            held_data = res_data;
            if (res_valid && res_ready) begin
                if (res_data[63:60] == 4'hA) begin
                    if (res_data[31:0] != list_seen) begin
                        errors = errors + 1;
                        $display("FAIL %0t: list record %0d, expected %0d", $time, res_data[31:0], list_seen);
                    end
                    list_seen = res_data[31:0] + 1;
                end else if (res_data[63:60] == 4'h5) begin
                    if (res_data[31:0] != spill_seen) begin
                        errors = errors + 1;
                        $display("FAIL %0t: spill record %0d, expected %0d", $time, res_data[31:0], spill_seen);
                    end
                    spill_seen = res_data[31:0] + 1;
                end else begin
                    errors = errors + 1;
                    $display("FAIL %0t: unknown record %h", $time, res_data);
                end
            end
        end else if (res_valid !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL %0t: res_valid not low in reset", $time);
        end
    end

    integer m;
    initial begin
        $display("fbc_result_tb: reset");
        #1;
        rst_n = 1'b0;
        #49;
        @(negedge clk);
        rst_n = 1'b1;
        for (m = 0; m < 4; m = m + 1) begin
            mode = m;
            $display("fbc_result_tb: backpressure pattern %0d", m);
            wait (list_seen >= (m + 1) * 100 && spill_seen >= (m + 1) * 100);
        end
        mode = 2;
        wait (list_seen == total && spill_seen == total);
        repeat (10) @(posedge clk);
        if (!result_idle) begin
            errors = errors + 1;
            $display("FAIL: result_idle low after the last record");
        end
        if (errors == 0) $display("PASS fbc_result_tb: %0d list and %0d spill records", list_seen, spill_seen);
        else $display("FAIL fbc_result_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL fbc_result_tb: time-out (list %0d, spill %0d)", list_seen, spill_seen);
        $finish;
    end

endmodule
