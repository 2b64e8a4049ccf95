// Spill collector unit testbench
`timescale 1ns / 1ps

module fbc_spill_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int errors = 0;

    always #4.629 clk = ~clk;

    logic         list_tick;
    logic [7:0]   evt_valid;
    logic [511:0] evt_data;
    logic [7:0]   evt_ready;
    logic         line_valid;
    logic [63:0]  line_data;
    logic         line_ready;
    logic         spill_drain_valid;
    logic [63:0]  spill_drain_data;
    logic         spill_drain_ready;
    logic         spill_written;
    logic         spill_idle;
    logic         spillbuf_enable;
    logic         spillbuf_write_enable;
    logic [8:0]   spillbuf_address;
    logic [63:0]  spillbuf_write_data;
    logic [63:0]  spillbuf_read_data;

    fbc_spill u_spill (
        .clk                   (clk),
        .clk_core              (clk),
        .rst_sync_n            (rst_n),
        .test_mode             (1'b0),
        .list_tick             (list_tick),
        .evt_valid             (evt_valid),
        .evt_data              (evt_data),
        .evt_ready             (evt_ready),
        .line_valid            (line_valid),
        .line_data             (line_data),
        .line_ready            (line_ready),
        .spill_drain_valid     (spill_drain_valid),
        .spill_drain_data      (spill_drain_data),
        .spill_drain_ready     (spill_drain_ready),
        .spill_written         (spill_written),
        .spill_idle            (spill_idle),
        .spillbuf_enable       (spillbuf_enable),
        .spillbuf_write_enable (spillbuf_write_enable),
        .spillbuf_address      (spillbuf_address),
        .spillbuf_write_data   (spillbuf_write_data),
        .spillbuf_read_data    (spillbuf_read_data)
    );

    fbc_sram_1p u_spillbuf (
        .clk          (clk),
        .enable       (spillbuf_enable),
        .write_enable (spillbuf_write_enable),
        .address      (spillbuf_address),
        .write_data   (spillbuf_write_data),
        .read_data    (spillbuf_read_data)
    );

    // Bank event queues, and the records expected at each output
    logic [63:0] bank_queue [8][$];
    logic [63:0] expected_lines [8][$];
    logic [63:0] expected_spills [$];
    int          sequence_number = 0;
    int          lines_seen = 0;
    int          spills_seen = 0;
    int          spills_written = 0;
    int          spill_takes = 0;
    int          list_phase = 0;
    bit          random_ready = 1'b0;
    int          ready_percent = 100;
    bit          wrote_last_cycle = 1'b0;

    function automatic logic [63:0] make_event(int bank, bit spill);
        logic [63:0] value;
        value = {$urandom, $urandom};
        if (bank < 4) begin
            value[63:60] = spill ? 4'd5 : 4'd3;
        end else begin
            value[63:60] = spill ? 4'd6 : 4'd4;
        end
        value[59:56] = 4'(bank);
        value[11:0] = 12'(sequence_number);
        sequence_number++;
        return value;
    endfunction

    task automatic add_events(int count, int spill_percent);
        for (int item = 0; item < count; item++) begin
            int bank;
            bank = $urandom_range(0, 7);
            bank_queue[bank].push_back(make_event(bank, $urandom_range(1, 100) <= spill_percent));
        end
    endtask

    // Offer the queue heads and a list tick at every second bank edge
    always @(negedge clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            evt_valid[bank] <= bank_queue[bank].size() != 0;
            evt_data[64*bank +: 64] <= (bank_queue[bank].size() != 0) ? bank_queue[bank][0] : 64'hx;
        end
        list_phase <= list_phase + 1;
        list_tick <= (list_phase % 2) == 1;
        if (random_ready) begin
            line_ready <= $urandom_range(1, 100) <= ready_percent;
            spill_drain_ready <= $urandom_range(1, 100) <= ready_percent;
        end
    end

    // Check every edge
    always @(posedge clk) begin
        if (rst_n) begin
            if ($countones(evt_ready) > 1 || (evt_ready & ~evt_valid) != 8'b0) begin
                $display("ERROR: evt_ready %b against evt_valid %b", evt_ready, evt_valid);
                errors++;
            end
            for (int bank = 0; bank < 8; bank++) begin
                if (evt_valid[bank] && evt_ready[bank]) begin
                    logic [63:0] record;
                    record = bank_queue[bank].pop_front();
                    if (record[63:60] == 4'd5 || record[63:60] == 4'd6) begin
                        expected_spills.push_back(record);
                        spill_takes++;
                    end else begin
                        expected_lines[bank].push_back(record);
                    end
                end
            end

            if (list_tick && line_valid && line_ready) begin
                int source;
                source = line_data[59:56];
                lines_seen++;
                if (source > 7 || expected_lines[source].size() == 0) begin
                    $display("ERROR: line record %h not expected", line_data);
                    errors++;
                end else begin
                    logic [63:0] expected;
                    expected = expected_lines[source].pop_front();
                    if (line_data !== expected) begin
                        $display("ERROR: line record %h, expected %h", line_data, expected);
                        errors++;
                    end
                end
            end

            if (spill_drain_valid && spill_drain_ready) begin
                spills_seen++;
                if (expected_spills.size() == 0) begin
                    $display("ERROR: spill record %h not expected", spill_drain_data);
                    errors++;
                end else begin
                    logic [63:0] expected;
                    expected = expected_spills.pop_front();
                    if (spill_drain_data !== expected) begin
                        $display("ERROR: spill record %h, expected %h", spill_drain_data, expected);
                        errors++;
                    end
                end
            end

            if (spill_written) begin
                spills_written++;
            end
            if (spill_written != wrote_last_cycle) begin
                $display("ERROR: spill_written %b after a buffer write enable of %b", spill_written, wrote_last_cycle);
                errors++;
            end
            wrote_last_cycle = spillbuf_enable & spillbuf_write_enable;
        end
    end

    function automatic int events_left();
        int total;
        total = expected_spills.size();
        for (int bank = 0; bank < 8; bank++) begin
            total += bank_queue[bank].size() + expected_lines[bank].size();
        end
        return total;
    endfunction

    task automatic wait_drained(int limit, string what);
        int waited;
        waited = 0;
        while (events_left() != 0 || !spill_idle) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                $display("ERROR: %s: %0d records left after %0d cycles", what, events_left(), limit);
                errors++;
                break;
            end
        end
        @(negedge clk);
        if (spills_written != spill_takes) begin
            $display("ERROR: %s: spill_written pulsed %0d times for %0d spills", what, spills_written, spill_takes);
            errors++;
        end
    endtask

    initial begin
        int cycles;
        int spills_before;
        int lines_before;

        evt_valid = 8'b0;
        evt_data = '0;
        list_tick = 1'b0;
        line_ready = 1'b1;
        spill_drain_ready = 1'b1;

        $display("fbc_spill_tb: reset");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if ($isunknown({evt_ready, line_valid, spill_drain_valid, spill_written, spill_idle, spillbuf_enable})) begin
            $display("ERROR: control output unknown after reset");
            errors++;
        end

        $display("fbc_spill_tb: spills at one per list cycle");
        for (int item = 0; item < 200; item++) begin
            bank_queue[item % 8].push_back(make_event(item % 8, 1'b1));
        end
        cycles = 0;
        while (events_left() != 0) begin
            @(posedge clk);
            cycles++;
            if (cycles > 1000) break;
        end
        $display("fbc_spill_tb: 200 spills through the buffer in %0d bank cycles", cycles);
        if (cycles > 410) begin
            $display("ERROR: spill rate below one per two bank cycles");
            errors++;
        end
        wait_drained(20, "spill rate");

        $display("fbc_spill_tb: line records at one per list cycle");
        for (int item = 0; item < 100; item++) begin
            bank_queue[item % 8].push_back(make_event(item % 8, 1'b0));
        end
        cycles = 0;
        while (events_left() != 0) begin
            @(posedge clk);
            cycles++;
            if (cycles > 1000) break;
        end
        $display("fbc_spill_tb: 100 line records in %0d bank cycles", cycles);
        if (cycles > 205) begin
            $display("ERROR: line rate below one per list cycle");
            errors++;
        end
        wait_drained(20, "line rate");

        $display("fbc_spill_tb: full spill buffer with the drain stopped");
        spill_drain_ready = 1'b0;
        spills_before = spills_seen;
        for (int item = 0; item < 600; item++) begin
            bank_queue[item % 4].push_back(make_event(item % 4, 1'b1));
        end
        for (int item = 0; item < 40; item++) begin
            bank_queue[5].push_back(make_event(5, 1'b0));
        end
        repeat (1400) @(negedge clk);
        $display("fbc_spill_tb: buffer holds %0d records, %0d spills wait in the banks", u_spill.buffer_count, bank_queue[0].size() + bank_queue[1].size() + bank_queue[2].size() + bank_queue[3].size());
        if (u_spill.buffer_count != 10'd512 || expected_lines[5].size() != 0 || bank_queue[5].size() != 0) begin
            $display("ERROR: full buffer did not hold 512 records while line records went on");
            errors++;
        end
        if (evt_ready[3:0] != 4'b0 || spill_idle) begin
            $display("ERROR: spills still taken, or spill_idle high, with the buffer full");
            errors++;
        end
        spill_drain_ready = 1'b1;
        wait_drained(2000, "full buffer");
        if (spills_seen - spills_before != 600) begin
            $display("ERROR: %0d of 600 spills drained", spills_seen - spills_before);
            errors++;
        end

        $display("fbc_spill_tb: random mix with random ready");
        random_ready = 1'b1;
        ready_percent = 60;
        lines_before = lines_seen;
        spills_before = spills_seen;
        add_events(2000, 50);
        wait_drained(20000, "random mix");
        random_ready = 1'b0;
        $display("fbc_spill_tb: %0d line records and %0d spill records checked", lines_seen - lines_before, spills_seen - spills_before);

        if (errors == 0) begin
            $display("fbc_spill_tb: PASS");
            $finish;
        end else begin
            $fatal(1, "fbc_spill_tb: FAIL (%0d errors)", errors);
        end
    end

    initial begin
        #2ms;
        $fatal(1, "fbc_spill_tb: FAIL (time-out)");
    end

endmodule
