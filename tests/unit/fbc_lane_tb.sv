// Fail lane unit testbench
`timescale 1ns/1ps

module fbc_lane_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    wire         rst_sync_n = rst_n;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        lane_valid = 1'b0;
    logic [63:0] lane_data = 64'd0;
    logic        lane_ready;
    logic        bank_tick;
    logic        list_tick;
    logic [15:0] cfg_age = 16'd0;
    logic [7:0]  cfg_line_min = 8'd255;
    logic [3:0]  cfg_cluster_count = 4'd2;
    logic [3:0]  cfg_row_distance = 4'd2;
    logic [3:0]  cfg_col_distance = 4'd2;
    logic        lane_stop = 1'b1;
    logic        lane_drain = 1'b0;
    logic        lane_idle;
    logic        row_upd_valid;
    logic [7:0]  row_upd_die;
    logic [15:0] row_upd_row;
    logic [7:0]  row_upd_count;
    logic        row_upd_ready = 1'b1;
    logic        col_upd_valid;
    logic [7:0]  col_upd_die;
    logic [7:0]  col_upd_col;
    logic [7:0]  col_upd_count;
    logic        col_upd_ready = 1'b1;
    logic        cell_valid;
    logic [47:0] cell_data;
    logic        cell_ready = 1'b1;
    logic [1:0]  accepted_count;

    always #2.3145 clk = ~clk;

    fbc_lane dut (.*);

    // Tick pattern of the divided clocks
    logic [1:0] phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) phase <= 2'd0;
        else phase <= phase + 2'd1;
    end

    assign bank_tick = phase[0];
    assign list_tick = (phase == 2'd3);

    // Behavioural model in record order
    typedef struct packed {
        logic [23:0] key;
        logic [7:0]  count;
        logic        restarted;
    } line_t;

    typedef struct packed {
        logic [7:0]  die;
        logic [15:0] row;
        logic [7:0]  col;
        logic [4:0]  bit_index;
        logic [3:0]  neighbours;
    } cell_t;

    line_t       row_lines[$];
    line_t       col_lines[$];
    cell_t       window_cells[$];
    logic [31:0] row_expect[$];
    logic [31:0] col_expect[$];
    logic [47:0] cell_expect[$];

    bit          model_on = 1'b1;
    int          errors = 0;
    int          test_errors = 0;
    longint      cycle = 0;
    longint      stop_cycle = 0;

    task automatic fail(input string message);
        errors++;
        test_errors++;
        if (test_errors <= 10) $display("  ERROR at cycle %0d: %s", cycle, message);
    endtask

    task automatic merge_line(ref line_t lines[$], ref logic [31:0] expect_q[$], input logic [23:0] key, input int count);
        int found;
        line_t entry;
        found = -1;
        foreach (lines[n]) if (lines[n].key == key) found = n;
        if (found >= 0) begin
            if (int'(lines[found].count) + count > 255) begin
                expect_q.push_back({lines[found].key, lines[found].count});
                lines[found].count = count[7:0];
                lines[found].restarted = 1'b1;
            end else begin
                lines[found].count = lines[found].count + count[7:0];
            end
        end else begin
            if (lines.size() == 16) begin
                entry = lines.pop_front();
                expect_q.push_back({entry.key, entry.count});
            end
            entry.key = key;
            entry.count = count[7:0];
            entry.restarted = 1'b0;
            lines.push_back(entry);
        end
    endtask

    function automatic bit line_covers(ref line_t lines[$], input logic [23:0] key);
        bit covered;
        covered = 1'b0;
        foreach (lines[n]) if (lines[n].key == key && (lines[n].count >= cfg_line_min || lines[n].restarted)) covered = 1'b1;
        return covered;
    endfunction

    task automatic decide_cell(input cell_t item);
        bit drop;
        drop = line_covers(row_lines, {item.die, item.row}) | line_covers(col_lines, {8'd0, item.die, item.col});
        if (!drop) cell_expect.push_back({item.die, item.row, item.col, item.bit_index, item.neighbours >= cfg_cluster_count, item.neighbours, 6'd0});
    endtask

    function automatic bit near(input cell_t a, input cell_t b);
        int row_gap;
        int col_gap;
        row_gap = (a.row > b.row) ? int'(a.row) - int'(b.row) : int'(b.row) - int'(a.row);
        col_gap = (a.col > b.col) ? int'(a.col) - int'(b.col) : int'(b.col) - int'(a.col);
        return (a.die == b.die) && (row_gap <= cfg_row_distance) && (col_gap <= cfg_col_distance);
    endfunction

    task automatic window_cell(input cell_t item);
        int total;
        foreach (window_cells[n]) begin
            if (window_cells[n].die == item.die && window_cells[n].row == item.row && window_cells[n].col == item.col && window_cells[n].bit_index == item.bit_index) return;
        end
        if (window_cells.size() == 16) decide_cell(window_cells.pop_front());
        total = 0;
        foreach (window_cells[n]) begin
            if (near(window_cells[n], item)) begin
                total++;
                if (window_cells[n].neighbours != 4'd15) window_cells[n].neighbours = window_cells[n].neighbours + 4'd1;
            end
        end
        item.neighbours = (total > 15) ? 4'd15 : total[3:0];
        window_cells.push_back(item);
    endtask

    task automatic model_record(input logic [63:0] record);
        int count;
        cell_t item;
        count = $countones(record[31:0]);
        if (count == 0) return;
        merge_line(row_lines, row_expect, record[63:40], count);
        merge_line(col_lines, col_expect, {8'd0, record[63:56], record[39:32]}, count);
        if (count == 1) begin
            item.die = record[63:56];
            item.row = record[55:40];
            item.col = record[39:32];
            item.bit_index = 5'd0;
            for (int n = 0; n < 32; n++) if (record[n]) item.bit_index = n[4:0];
            item.neighbours = 4'd0;
            window_cell(item);
        end
    endtask

    task automatic model_drain();
        line_t entry;
        while (window_cells.size() != 0) decide_cell(window_cells.pop_front());
        while (row_lines.size() != 0) begin
            entry = row_lines.pop_front();
            row_expect.push_back({entry.key, entry.count});
        end
        while (col_lines.size() != 0) begin
            entry = col_lines.pop_front();
            col_expect.push_back({entry.key, entry.count});
        end
    endtask

    // Traffic and observation
    logic [63:0] send_queue[$];
    int          offer_percent = 100;
    int          row_ready_percent = 100;
    int          col_ready_percent = 100;
    int          cell_ready_percent = 100;
    longint      taken = 0;
    longint      accepted_sum = 0;
    longint      fails_sent = 0;
    longint      row_sum = 0;
    longint      col_sum = 0;
    longint      first_take_cycle = -1;
    longint      last_take_cycle = -1;
    int          row_updates_seen = 0;
    logic [31:0] row_seen[$];
    longint      row_seen_cycle[$];
    logic [47:0] cell_seen[$];
    longint      cell_seen_cycle[$];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            // Take a record
            if (lane_valid && lane_ready) begin
                taken++;
                fails_sent += $countones(lane_data[31:0]);
                if (first_take_cycle < 0) first_take_cycle = cycle;
                last_take_cycle = cycle;
                if (model_on) model_record(lane_data);
                void'(send_queue.pop_front());
                lane_valid <= 1'b0;
            end

            // Offer the next record
            if (!(lane_valid && !lane_ready) && send_queue.size() != 0 && ($urandom_range(99) < offer_percent)) begin
                lane_valid <= 1'b1;
                lane_data <= send_queue[0];
            end else if (!(lane_valid && !lane_ready)) begin
                lane_valid <= 1'b0;
            end

            // Check updates and cells against the model
            if (bank_tick && row_upd_valid && row_upd_ready) begin
                row_sum += longint'(row_upd_count);
                row_seen.push_back({row_upd_die, row_upd_row, row_upd_count});
                row_seen_cycle.push_back(cycle);
                if (model_on) begin
                    if (row_expect.size() == 0) fail($sformatf("unexpected row update %h", {row_upd_die, row_upd_row, row_upd_count}));
                    else if (row_expect[0] != {row_upd_die, row_upd_row, row_upd_count}) fail($sformatf("row update %h, model %h", {row_upd_die, row_upd_row, row_upd_count}, row_expect[0]));
                    if (row_expect.size() != 0) void'(row_expect.pop_front());
                end
            end
            if (bank_tick && col_upd_valid && col_upd_ready) begin
                col_sum += longint'(col_upd_count);
                if (model_on) begin
                    if (col_expect.size() == 0) fail($sformatf("unexpected column update %h", {col_upd_die, col_upd_col, col_upd_count}));
                    else if (col_expect[0][23:0] != {col_upd_die, col_upd_col, col_upd_count}) fail($sformatf("column update %h, model %h", {col_upd_die, col_upd_col, col_upd_count}, col_expect[0][23:0]));
                    if (col_expect.size() != 0) void'(col_expect.pop_front());
                end
            end
            if (list_tick && cell_valid && cell_ready) begin
                cell_seen.push_back(cell_data);
                cell_seen_cycle.push_back(cycle);
                if (model_on) begin
                    if (cell_expect.size() == 0) fail($sformatf("unexpected cell event %h", cell_data));
                    else if (cell_expect[0] != cell_data) fail($sformatf("cell event %h, model %h", cell_data, cell_expect[0]));
                    if (cell_expect.size() != 0) void'(cell_expect.pop_front());
                end
            end

            // Sum the accepted counts at each bank edge
            if (bank_tick) accepted_sum += longint'(accepted_count);

            // Move the destination ready signals at their own edges
            if (bank_tick) begin
                row_upd_ready <= ($urandom_range(99) < row_ready_percent);
                col_upd_ready <= ($urandom_range(99) < col_ready_percent);
            end
            if (list_tick) cell_ready <= ($urandom_range(99) < cell_ready_percent);

            // Check that no control output or offered data is unknown
            if ($isunknown({lane_ready, lane_idle, row_upd_valid, col_upd_valid, cell_valid, accepted_count})) fail("control output unknown");
            if (row_upd_valid && $isunknown({row_upd_die, row_upd_row, row_upd_count})) fail("row update data unknown");
            if (col_upd_valid && $isunknown({col_upd_die, col_upd_col, col_upd_count})) fail("column update data unknown");
            if (cell_valid && $isunknown(cell_data)) fail("cell data unknown");

            // Keep ready low under stop
            if (lane_stop && lane_ready && cycle > stop_cycle + 1) fail("lane_ready high under lane_stop");
        end
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_bank_edge();
        @(posedge clk);
        while (!bank_tick) @(posedge clk);
        #0.1;
    endtask

    task automatic start_test(input string name);
        $display("[cycle %0d] test %s", cycle, name);
        test_errors = 0;
        rst_n = 1'b0;
        lane_stop = 1'b1;
        lane_drain = 1'b0;
        wait_cycles(4);
        row_lines.delete();
        col_lines.delete();
        window_cells.delete();
        row_expect.delete();
        col_expect.delete();
        cell_expect.delete();
        send_queue.delete();
        row_seen.delete();
        row_seen_cycle.delete();
        cell_seen.delete();
        cell_seen_cycle.delete();
        taken = 0;
        accepted_sum = 0;
        fails_sent = 0;
        row_sum = 0;
        col_sum = 0;
        first_take_cycle = -1;
        last_take_cycle = -1;
        offer_percent = 100;
        row_ready_percent = 100;
        col_ready_percent = 100;
        cell_ready_percent = 100;
        model_on = 1'b1;
        if (lane_ready !== 1'b0) fail("lane_ready not low in reset");
        #1 rst_n = 1'b1;
        wait_bank_edge();
        if ($isunknown({lane_ready, lane_idle, row_upd_valid, col_upd_valid, cell_valid, accepted_count})) fail("control output unknown after reset");
        wait_bank_edge();
        lane_stop = 1'b0;
        stop_cycle = cycle;
    endtask

    task automatic wait_sent(input int limit);
        int spent;
        spent = 0;
        while (send_queue.size() != 0 && spent < limit) begin
            @(posedge clk);
            spent++;
        end
        if (send_queue.size() != 0) fail("records not taken in time");
    endtask

    task automatic flush(input int limit);
        int spent;
        wait_bank_edge();
        lane_stop = 1'b1;
        stop_cycle = cycle;
        wait_bank_edge();
        wait_bank_edge();
        if (model_on) model_drain();
        lane_drain = 1'b1;
        wait_bank_edge();
        spent = 0;
        while (!lane_idle && spent < limit) begin
            wait_bank_edge();
            spent++;
        end
        if (!lane_idle) fail("lane_idle did not rise after the drain");
        lane_drain = 1'b0;
        wait_bank_edge();
        wait_bank_edge();
        if (row_expect.size() != 0) fail($sformatf("%0d row updates missing", row_expect.size()));
        if (col_expect.size() != 0) fail($sformatf("%0d column updates missing", col_expect.size()));
        if (cell_expect.size() != 0) fail($sformatf("%0d cell events missing", cell_expect.size()));
        if (accepted_sum != taken) fail($sformatf("accepted_count sums to %0d for %0d records", accepted_sum, taken));
        lane_stop = 1'b0;
        stop_cycle = cycle;
    endtask

    task automatic end_test();
        if (test_errors == 0) $display("  pass");
        else $display("  fail, %0d errors", test_errors);
    endtask

    function automatic logic [63:0] record(input int die, input int row, input int col, input logic [31:0] mask);
        return {die[7:0], row[15:0], col[7:0], mask};
    endfunction

    // Test sequences
    initial begin
        int rate;

        // Reset state
        start_test("reset");
        wait_cycles(4);
        if (lane_ready !== 1'b1) fail("lane_ready did not rise after reset");
        if (lane_idle !== 1'b1) fail("lane_idle not high on an empty lane");
        end_test();

        // Victim and allocation repeated right behind
        start_test("merge hazards, back-to-back records");
        cfg_age = 16'd0;
        cfg_line_min = 8'd255;
        send_queue.push_back(record(1, 100, 100, 32'h3));
        for (int n = 1; n < 16; n++) send_queue.push_back(record(1, n, n, 32'h3));
        send_queue.push_back(record(1, 200, 200, 32'h7));
        send_queue.push_back(record(1, 100, 100, 32'h1f));
        send_queue.push_back(record(1, 100, 100, 32'h3f));
        send_queue.push_back(record(1, 200, 200, 32'hff));
        send_queue.push_back(record(1, 2, 2, 32'h7f));
        send_queue.push_back(record(1, 300, 300, 32'h3));
        send_queue.push_back(record(1, 3, 3, 32'hf));
        send_queue.push_back(record(1, 300, 300, 32'h3));
        wait_sent(200);
        flush(400);
        $display("  %0d records, %0d row updates", taken, row_seen.size());
        end_test();

        // Window victim and allocation repeated right behind
        start_test("window hazards, back-to-back cells");
        cfg_line_min = 8'd255;
        cfg_row_distance = 4'd1;
        cfg_col_distance = 4'd1;
        for (int n = 0; n < 16; n++) send_queue.push_back(record(2, 10 * n, 7, 32'h1));
        send_queue.push_back(record(2, 500, 7, 32'h1));
        send_queue.push_back(record(2, 0, 7, 32'h1));
        send_queue.push_back(record(2, 600, 7, 32'h2));
        send_queue.push_back(record(2, 600, 7, 32'h2));
        send_queue.push_back(record(2, 601, 7, 32'h2));
        wait_sent(200);
        flush(400);
        $display("  %0d cell events", cell_seen.size());
        end_test();

        // Full row of all-ones masks
        start_test("full row, count overflow");
        send_queue.delete();
        for (int n = 0; n < 256; n++) send_queue.push_back(record(1, 77, 5, 32'hffffffff));
        wait_sent(2000);
        flush(400);
        $display("  row updates %0d, row sum %0d, column sum %0d", row_seen.size(), row_sum, col_sum);
        if (row_sum != 8192) fail($sformatf("row sum %0d, not 8192", row_sum));
        if (col_sum != 8192) fail($sformatf("column sum %0d, not 8192", col_sum));
        end_test();

        // Four cells in a square
        start_test("square of four cells");
        cfg_line_min = 8'd4;
        cfg_cluster_count = 4'd2;
        cfg_row_distance = 4'd2;
        cfg_col_distance = 4'd2;
        send_queue.push_back(record(3, 10, 20, 32'h1));
        send_queue.push_back(record(3, 10, 21, 32'h1));
        send_queue.push_back(record(3, 11, 20, 32'h1));
        send_queue.push_back(record(3, 11, 21, 32'h1));
        wait_sent(100);
        flush(400);
        if (cell_seen.size() != 4) fail($sformatf("%0d cell events, not 4", cell_seen.size()));
        foreach (cell_seen[n]) begin
            $display("  cell row %0d column %0d clustered %0d neighbours %0d", cell_seen[n][39:24], cell_seen[n][23:16], cell_seen[n][10], cell_seen[n][9:6]);
            if (cell_seen[n][10] !== 1'b1 || cell_seen[n][9:6] !== 4'd3) fail("square cell not clustered with 3 neighbours");
        end
        end_test();

        // Row of 200 single-item fails
        start_test("row of 200 single-cell fails");
        cfg_line_min = 8'd4;
        for (int n = 0; n < 200; n++) send_queue.push_back(record(2, 500, n, 32'h1 << (n % 32)));
        wait_sent(1000);
        flush(400);
        $display("  row sum %0d, cell events %0d", row_sum, cell_seen.size());
        if (row_sum != 200) fail($sformatf("row sum %0d, not 200", row_sum));
        if (cell_seen.size() != 0) fail($sformatf("%0d cell events from a covered row", cell_seen.size()));
        end_test();

        // Age eviction on an idle lane
        start_test("age eviction, idle lane");
        model_on = 1'b0;
        cfg_age = 16'd40;
        cfg_line_min = 8'd4;
        send_queue.push_back(record(4, 9, 9, 32'h3));
        send_queue.push_back(record(4, 300, 30, 32'h80));
        wait_sent(100);
        wait_cycles(200);
        if (row_seen.size() != 2) fail($sformatf("%0d row updates after age, not 2", row_seen.size()));
        foreach (row_seen_cycle[n]) begin
            $display("  row update %h at %0d cycles after the first take", row_seen[n], row_seen_cycle[n] - first_take_cycle);
            if (row_seen_cycle[n] - first_take_cycle < 40) fail("row entry evicted before its age");
            if (row_seen_cycle[n] - first_take_cycle > 70) fail("row entry evicted late");
        end
        if (cell_seen.size() != 1) fail($sformatf("%0d cell events after age, not 1", cell_seen.size()));
        else if (cell_seen[0] !== {8'd4, 16'd300, 8'd30, 5'd7, 1'b0, 4'd0, 6'd0}) fail($sformatf("aged cell event %h", cell_seen[0]));
        foreach (cell_seen_cycle[n]) $display("  cell event %h at %0d cycles", cell_seen[n], cell_seen_cycle[n] - first_take_cycle);
        if (!lane_idle) fail("lane not idle after age eviction");
        end_test();

        // Age eviction beside continuous hits
        start_test("age eviction under traffic");
        model_on = 1'b0;
        cfg_age = 16'd40;
        send_queue.push_back(record(4, 1000, 60, 32'h3));
        for (int n = 0; n < 300; n++) send_queue.push_back(record(4, 2000, 50, 32'h3));
        wait_sent(400);
        if (row_seen.size() == 0 || row_seen[0][31:8] !== {8'd4, 16'd1000}) fail("cold row not evicted during traffic");
        else begin
            $display("  cold row update at %0d cycles, %0d records taken by then", row_seen_cycle[0] - first_take_cycle, row_seen_cycle[0] - first_take_cycle);
            if (row_seen_cycle[0] - first_take_cycle > 80) fail("cold row evicted late");
        end
        wait_cycles(200);
        if (row_sum != 602) fail($sformatf("row sum %0d, not 602", row_sum));
        end_test();

        // Random traffic with backpressure and a flush
        start_test("random traffic, backpressure and flush");
        cfg_age = 16'd0;
        cfg_line_min = 8'd4;
        cfg_cluster_count = 4'd2;
        cfg_row_distance = 4'd1;
        cfg_col_distance = 4'd2;
        offer_percent = 80;
        row_ready_percent = 60;
        col_ready_percent = 70;
        cell_ready_percent = 50;
        for (int n = 0; n < 3000; n++) begin
            logic [31:0] mask;
            if ($urandom_range(99) < 40) mask = 32'h1 << $urandom_range(3);
            else if ($urandom_range(99) < 5) mask = 32'h0;
            else mask = (32'h1 << $urandom_range(31)) | (32'h1 << $urandom_range(31)) | (32'h1 << $urandom_range(31));
            send_queue.push_back(record($urandom_range(1), $urandom_range(40), $urandom_range(40), mask));
        end
        wait_sent(40000);
        flush(2000);
        $display("  %0d records, %0d fails, row sum %0d, column sum %0d, %0d cell events", taken, fails_sent, row_sum, col_sum, cell_seen.size());
        if (row_sum != fails_sent) fail("row counts lost");
        if (col_sum != fails_sent) fail("column counts lost");
        end_test();

        // Full-rate throughput
        start_test("throughput, one record per cycle");
        cfg_age = 16'd2048;
        cfg_line_min = 8'd255;
        cfg_cluster_count = 4'd2;
        cfg_row_distance = 4'd2;
        cfg_col_distance = 4'd2;
        for (int n = 0; n < 4096; n++) begin
            if (n % 16 == 15) send_queue.push_back(record(0, n / 2, (n / 2) % 256, 32'h1 << (n % 5)));
            else if (n % 2 == 0) send_queue.push_back(record(0, n / 2, (n / 2) % 256, 32'h7 << (n % 7)));
            else send_queue.push_back(record(0, n / 2, (n / 2) % 256, 32'h3 << (n % 11)));
        end
        wait_sent(10000);
        rate = int'((100.0 * taken) / (last_take_cycle - first_take_cycle + 1));
        $display("  accepted %0d records in %0d cycles, rate %0d%%", taken, last_take_cycle - first_take_cycle + 1, rate);
        $display("  %0d row updates and %0d cell events before the flush", row_seen.size(), cell_seen.size());
        if (taken != last_take_cycle - first_take_cycle + 1) fail("accepted rate below 100%");
        flush(2000);
        end_test();

        // Full rate with single-cell fails under an open column line
        start_test("throughput, covered single-cell fails");
        cfg_age = 16'd2048;
        cfg_line_min = 8'd4;
        for (int n = 0; n < 1536; n++) send_queue.push_back(record(5, n / 2, 9, 32'h1 << (n % 2)));
        wait_sent(5000);
        rate = int'((100.0 * taken) / (last_take_cycle - first_take_cycle + 1));
        $display("  accepted %0d records in %0d cycles, rate %0d%%", taken, last_take_cycle - first_take_cycle + 1, rate);
        if (taken != last_take_cycle - first_take_cycle + 1) fail("accepted rate below 100%");
        flush(2000);
        if (cell_seen.size() != 0) fail($sformatf("%0d cell events under a covering column", cell_seen.size()));
        end_test();

        if (errors == 0) $display("PASS fbc_lane_tb");
        else $display("FAIL fbc_lane_tb, %0d errors", errors);
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("FAIL fbc_lane_tb, time-out");
        $finish;
    end

endmodule
