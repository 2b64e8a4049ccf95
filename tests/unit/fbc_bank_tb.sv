// Counter bank unit testbench
`timescale 1ns / 1ps

module fbc_bank_tb;

    localparam int ROW_DUT = 0;
    localparam int COLUMN_DUT = 1;
    localparam int BANK_OF [2] = '{1, 6};

    typedef struct {
        int          address;
        logic [31:0] data;
        longint      cycle;
    } write_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;
    int errors = 0;

    always #4.629 clk = ~clk;

    logic        upd_valid [2];
    logic [9:0]  upd_index [2];
    logic [11:0] upd_tag [2];
    logic [7:0]  upd_count [2];
    logic        upd_ready [2];
    logic [11:0] cfg_thresh [2];
    logic        rb_valid [2];
    logic [9:0]  rb_index [2];
    logic        rb_done [2];
    logic [31:0] rb_data [2];
    logic        sweep_start [2];
    logic        bank_idle [2];
    logic        clear_done [2];
    logic        evt_valid [2];
    logic [63:0] evt_data [2];
    logic        evt_ready [2];
    logic        read_enable [2];
    logic [9:0]  read_address [2];
    logic [31:0] read_data [2];
    logic        write_enable [2];
    logic [9:0]  write_address [2];
    logic [31:0] write_data [2];

    // Instantiate a row bank and a column bank with their SRAMs
    for (genvar d = 0; d < 2; d++) begin : g_dut
        fbc_bank #(
            .BANK (BANK_OF[d])
        ) u_bank (
            .clk                (clk),
            .clk_core           (clk),
            .rst_sync_n         (rst_n),
            .test_mode          (1'b0),
            .scan_en            (1'b0),
            .cfg_thresh         (cfg_thresh[d]),
            .upd_valid          (upd_valid[d]),
            .upd_index          (upd_index[d]),
            .upd_tag            (upd_tag[d]),
            .upd_count          (upd_count[d]),
            .upd_ready          (upd_ready[d]),
            .rb_valid           (rb_valid[d]),
            .rb_index           (rb_index[d]),
            .rb_done            (rb_done[d]),
            .rb_data            (rb_data[d]),
            .sweep_start        (sweep_start[d]),
            .bank_idle          (bank_idle[d]),
            .clear_done         (clear_done[d]),
            .evt_valid          (evt_valid[d]),
            .evt_data           (evt_data[d]),
            .evt_ready          (evt_ready[d]),
            .sram_read_enable   (read_enable[d]),
            .sram_read_address  (read_address[d]),
            .sram_read_data     (read_data[d]),
            .sram_write_enable  (write_enable[d]),
            .sram_write_address (write_address[d]),
            .sram_write_data    (write_data[d])
        );

        fbc_sram_2p u_sram (
            .clk_a         (clk),
            .read_enable   (read_enable[d]),
            .read_address  (read_address[d]),
            .read_data     (read_data[d]),
            .clk_b         (clk),
            .write_enable  (write_enable[d]),
            .write_address (write_address[d]),
            .write_data    (write_data[d])
        );
    end

    // Reference model state
    logic [31:0] model_word [2][1024];
    logic [23:0] model_key [2][1024];
    logic [63:0] expected_events [2][$];
    write_t      expected_writes [2][$];
    logic [31:0] expected_readback [2];
    longint      readback_issue_cycle [2];
    bit          readback_in_flight [2];
    int          events_seen [2];
    int          stall_cycles [2];
    int          f1_uses = 0;
    int          f2_uses = 0;

    function automatic bit is_row(int d);
        return BANK_OF[d] < 4;
    endfunction

    // Fold a key into bank, index and tag as the specification defines it
    function automatic void fold_key(int d, logic [23:0] key, output int bank, output int index, output logic [11:0] tag);
        logic [11:0] hash;
        if (is_row(d)) begin
            hash = key[11:0] ^ key[23:12];
            tag = key[23:12];
            bank = hash[1:0];
        end else begin
            hash = key[11:0] ^ {8'b0, key[15:12]};
            tag = {8'b0, key[15:12]};
            bank = 4 + hash[1:0];
        end
        index = hash[11:2];
    endfunction

    // Find the key that lands on an index with a tag, and prove it with the fold
    function automatic logic [23:0] key_for(int d, int index, logic [11:0] tag);
        logic [11:0] hash;
        logic [23:0] key;
        int          bank;
        int          folded_index;
        logic [11:0] folded_tag;
        hash = {index[9:0], BANK_OF[d][1:0]};
        if (is_row(d)) begin
            key = {tag, hash ^ tag};
        end else begin
            key = {8'b0, tag[3:0], hash ^ {8'b0, tag[3:0]}};
        end
        fold_key(d, key, bank, folded_index, folded_tag);
        if (bank != BANK_OF[d] || folded_index != index || folded_tag != tag) begin
            $display("ERROR: key %h does not fold back to bank %0d index %0d tag %h", key, BANK_OF[d], index, tag);
            errors++;
        end
        return key;
    endfunction

    function automatic logic [63:0] record(int d, bit spill, logic [23:0] key, int count, bit reported, bit flushed);
        logic [63:0] value;
        value = 64'b0;
        if (is_row(d)) begin
            value[63:60] = spill ? 4'd5 : 4'd3;
            value[55:48] = key[23:16];
            value[47:32] = key[15:0];
        end else begin
            value[63:60] = spill ? 4'd6 : 4'd4;
            value[55:48] = key[15:8];
            value[31:24] = key[7:0];
        end
        value[59:56] = BANK_OF[d][3:0];
        value[13] = flushed;
        value[12] = reported;
        value[11:0] = count[11:0];
        return value;
    endfunction

    // Apply one issued update to the model
    task automatic model_update(int d, int index, logic [11:0] tag, int count);
        logic [31:0] word;
        int          new_count;
        int          threshold;
        bit          was_reported;
        bit          over;
        logic [23:0] key;
        write_t      expected_write;
        word = model_word[d][index];
        key = key_for(d, index, tag);
        threshold = (cfg_thresh[d] == 0) ? 1 : int'(cfg_thresh[d]);
        if (word[31] && word[30:19] == tag) begin
            new_count = int'(word[18:7]) + count;
            if (new_count > 4095) new_count = 4095;
            was_reported = word[6];
        end else begin
            if (word[31]) begin
                expected_events[d].push_back(record(d, 1'b1, model_key[d][index], int'(word[18:7]), word[6], 1'b0));
            end
            new_count = count;
            was_reported = 1'b0;
        end
        over = new_count >= threshold;
        if (over && !was_reported) begin
            expected_events[d].push_back(record(d, 1'b0, key, new_count, 1'b0, 1'b0));
        end
        model_word[d][index] = {1'b1, tag, new_count[11:0], was_reported | over, 6'b0};
        model_key[d][index] = key;
        expected_write.address = index;
        expected_write.data = model_word[d][index];
        expected_write.cycle = cycle + 2;
        expected_writes[d].push_back(expected_write);
    endtask

    // Expect a sweep of every word, valid words leaving as flushed spills
    task automatic model_sweep(int d, bit flush);
        write_t expected_write;
        for (int index = 0; index < 1024; index++) begin
            if (flush && model_word[d][index][31]) begin
                expected_events[d].push_back(record(d, 1'b1, model_key[d][index], int'(model_word[d][index][18:7]), model_word[d][index][6], 1'b1));
            end
            model_word[d][index] = 32'b0;
            expected_write.address = index;
            expected_write.data = 32'b0;
            expected_write.cycle = -1;
            expected_writes[d].push_back(expected_write);
        end
    endtask

    // Check every edge against the model
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            for (int d = 0; d < 2; d++) begin
                if (write_enable[d]) begin
                    if (expected_writes[d].size() == 0) begin
                        $display("ERROR: dut %0d wrote word %0d = %h with no write expected", d, write_address[d], write_data[d]);
                        errors++;
                    end else begin
                        write_t expected_write;
                        expected_write = expected_writes[d].pop_front();
                        if (write_address[d] != expected_write.address[9:0] || write_data[d] !== expected_write.data) begin
                            $display("ERROR: dut %0d cycle %0d wrote word %0d = %h, expected word %0d = %h", d, cycle, write_address[d], write_data[d], expected_write.address, expected_write.data);
                            errors++;
                        end
                        if (expected_write.cycle >= 0 && expected_write.cycle != cycle) begin
                            $display("ERROR: dut %0d wrote word %0d at cycle %0d, expected cycle %0d", d, write_address[d], cycle, expected_write.cycle);
                            errors++;
                        end
                    end
                end

                if (evt_valid[d] && evt_ready[d]) begin
                    events_seen[d]++;
                    if (expected_events[d].size() == 0) begin
                        $display("ERROR: dut %0d sent event %h with none expected", d, evt_data[d]);
                        errors++;
                    end else begin
                        logic [63:0] expected_event;
                        expected_event = expected_events[d].pop_front();
                        if (evt_data[d] !== expected_event) begin
                            $display("ERROR: dut %0d cycle %0d sent event %h, expected %h", d, cycle, evt_data[d], expected_event);
                            errors++;
                        end
                    end
                end

                if (rb_done[d]) begin
                    if (!readback_in_flight[d]) begin
                        $display("ERROR: dut %0d rb_done with no readback issued", d);
                        errors++;
                    end else if (rb_data[d] !== expected_readback[d] || cycle != readback_issue_cycle[d] + 3) begin
                        $display("ERROR: dut %0d readback %h at cycle %0d, expected %h at cycle %0d", d, rb_data[d], cycle, expected_readback[d], readback_issue_cycle[d] + 3);
                        errors++;
                    end
                    readback_in_flight[d] = 1'b0;
                end

                if (rb_valid[d] && !readback_in_flight[d] && readback_issue_cycle[d] < 0) begin
                    expected_readback[d] = model_word[d][rb_index[d]];
                    readback_issue_cycle[d] = cycle;
                    readback_in_flight[d] = 1'b1;
                    if (upd_ready[d]) begin
                        $display("ERROR: dut %0d took an update in its readback cycle", d);
                        errors++;
                    end
                end

                if (upd_valid[d] && upd_ready[d]) begin
                    model_update(d, upd_index[d], upd_tag[d], upd_count[d]);
                end
                if (upd_valid[d] && !upd_ready[d]) begin
                    stall_cycles[d]++;
                end
                if (upd_ready[d] && !clear_done[d]) begin
                    $display("ERROR: dut %0d took an update before clear_done", d);
                    errors++;
                end
            end

            if (g_dut[ROW_DUT].u_bank.queue_count > 4'd8) begin
                $display("ERROR: event queue holds %0d entries", g_dut[ROW_DUT].u_bank.queue_count);
                errors++;
            end
            if (g_dut[ROW_DUT].u_bank.stage_update && g_dut[ROW_DUT].u_bank.f1_match) begin
                f1_uses++;
            end
            if (g_dut[ROW_DUT].u_bank.stage_update && !g_dut[ROW_DUT].u_bank.f1_match && g_dut[ROW_DUT].u_bank.f2_match) begin
                f2_uses++;
            end
        end
    end

    // Drive one update and wait until the bank takes it
    task automatic send_update(int d, int index, logic [11:0] tag, int count);
        @(negedge clk);
        upd_valid[d] = 1'b1;
        upd_index[d] = index[9:0];
        upd_tag[d] = tag;
        upd_count[d] = count[7:0];
        forever begin
            @(posedge clk);
            if (upd_ready[d]) break;
        end
        @(negedge clk);
        upd_valid[d] = 1'b0;
    endtask

    // Drive a run of updates back to back
    task automatic send_stream(int d, int indices[$], logic [11:0] tags[$], int counts[$]);
        for (int item = 0; item < indices.size(); item++) begin
            @(negedge clk);
            upd_valid[d] = 1'b1;
            upd_index[d] = indices[item][9:0];
            upd_tag[d] = tags[item];
            upd_count[d] = counts[item][7:0];
            forever begin
                @(posedge clk);
                if (upd_ready[d]) break;
            end
        end
        @(negedge clk);
        upd_valid[d] = 1'b0;
    endtask

    // Read one word back and wait for it
    task automatic readback(int d, int index, int limit);
        int waited;
        @(negedge clk);
        rb_valid[d] = 1'b1;
        rb_index[d] = index[9:0];
        readback_issue_cycle[d] = -1;
        waited = 0;
        forever begin
            @(posedge clk);
            if (rb_done[d]) break;
            waited++;
            if (waited > limit) begin
                $display("ERROR: dut %0d readback of word %0d not served in %0d cycles", d, index, limit);
                errors++;
                break;
            end
        end
        @(negedge clk);
        rb_valid[d] = 1'b0;
        @(negedge clk);
    endtask

    task automatic wait_drained(int d, int limit);
        int waited;
        waited = 0;
        while (!(bank_idle[d] && expected_events[d].size() == 0 && expected_writes[d].size() == 0)) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                $display("ERROR: dut %0d not idle after %0d cycles (%0d events, %0d writes expected)", d, limit, expected_events[d].size(), expected_writes[d].size());
                errors++;
                break;
            end
        end
        @(negedge clk);
    endtask

    task automatic check_word(int d, int index, int count, string what);
        if (model_word[d][index][18:7] != count[11:0]) begin
            $display("ERROR: %s: model word %0d holds count %0d, expected %0d", what, index, model_word[d][index][18:7], count);
            errors++;
        end
    endtask

    // Run the directed tests
    initial begin
        int indices[$];
        logic [11:0] tags[$];
        int counts[$];
        int events_before;
        int clear_cycles;
        int waited;

        for (int d = 0; d < 2; d++) begin
            upd_valid[d] = 1'b0;
            upd_index[d] = 10'd0;
            upd_tag[d] = 12'd0;
            upd_count[d] = 8'd0;
            cfg_thresh[d] = 12'd4095;
            rb_valid[d] = 1'b0;
            rb_index[d] = 10'd0;
            sweep_start[d] = 1'b0;
            evt_ready[d] = 1'b1;
            readback_issue_cycle[d] = 0;
            readback_in_flight[d] = 1'b0;
            events_seen[d] = 0;
            stall_cycles[d] = 0;
            for (int index = 0; index < 1024; index++) begin
                model_word[d][index] = 32'b0;
                model_key[d][index] = 24'b0;
            end
        end

        $display("fbc_bank_tb: reset and clear sweep");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        for (int d = 0; d < 2; d++) begin
            model_sweep(d, 1'b0);
        end
        @(posedge clk);
        #1;
        for (int d = 0; d < 2; d++) begin
            if ($isunknown({upd_ready[d], evt_valid[d], rb_done[d], bank_idle[d], clear_done[d], read_enable[d], write_enable[d]})) begin
                $display("ERROR: dut %0d has an unknown control output after reset", d);
                errors++;
            end
        end

        // Offer an update during the clear, which must wait for clear_done
        @(negedge clk);
        upd_valid[ROW_DUT] = 1'b1;
        upd_index[ROW_DUT] = 10'd3;
        upd_tag[ROW_DUT] = 12'h0a5;
        upd_count[ROW_DUT] = 8'd1;
        clear_cycles = 1;
        while (!clear_done[ROW_DUT]) begin
            @(posedge clk);
            clear_cycles++;
            if (clear_cycles > 1100) break;
        end
        $display("fbc_bank_tb: clear_done after %0d bank cycles", clear_cycles);
        if (clear_cycles < 1024 || clear_cycles > 1030) begin
            $display("ERROR: clear sweep took %0d cycles", clear_cycles);
            errors++;
        end
        forever begin
            @(posedge clk);
            if (upd_ready[ROW_DUT]) break;
        end
        @(negedge clk);
        upd_valid[ROW_DUT] = 1'b0;
        readback(ROW_DUT, 0, 4);
        readback(ROW_DUT, 517, 4);
        readback(ROW_DUT, 1023, 4);
        wait_drained(ROW_DUT, 20);
        wait_drained(COLUMN_DUT, 20);

        $display("fbc_bank_tb: one issue per cycle with no events");
        indices = {};
        tags = {};
        counts = {};
        for (int item = 0; item < 200; item++) begin
            indices.push_back(100 + item);
            tags.push_back(12'(item));
            counts.push_back(1 + item % 200);
        end
        stall_cycles[ROW_DUT] = 0;
        send_stream(ROW_DUT, indices, tags, counts);
        if (stall_cycles[ROW_DUT] != 0) begin
            $display("ERROR: %0d stall cycles in an event-free stream", stall_cycles[ROW_DUT]);
            errors++;
        end
        wait_drained(ROW_DUT, 20);

        $display("fbc_bank_tb: back-to-back updates to one word");
        indices = {};
        tags = {};
        counts = {};
        for (int item = 0; item < 12; item++) begin
            indices.push_back(10);
            tags.push_back(12'h005);
            counts.push_back(item + 1);
        end
        for (int item = 0; item < 12; item++) begin
            indices.push_back(20 + item % 2);
            tags.push_back(12'h006);
            counts.push_back(3 + item);
        end
        for (int item = 0; item < 12; item++) begin
            indices.push_back(24 + item % 3);
            tags.push_back(12'h007);
            counts.push_back(2 * item + 1);
        end
        for (int item = 0; item < 12; item++) begin
            indices.push_back((item % 4 == 2) ? 28 : 27);
            tags.push_back(12'h008);
            counts.push_back(item + 8);
        end
        stall_cycles[ROW_DUT] = 0;
        f1_uses = 0;
        f2_uses = 0;
        send_stream(ROW_DUT, indices, tags, counts);
        wait_drained(ROW_DUT, 20);
        check_word(ROW_DUT, 10, 78, "twelve hits in a row");
        $display("fbc_bank_tb: forwarded from F1 %0d times and from F2 %0d times", f1_uses, f2_uses);
        if (stall_cycles[ROW_DUT] != 0 || f1_uses < 11 || f2_uses < 10) begin
            $display("ERROR: back-to-back stream stalled %0d cycles or missed forwarding", stall_cycles[ROW_DUT]);
            errors++;
        end

        $display("fbc_bank_tb: saturation at 4095");
        cfg_thresh[ROW_DUT] = 12'd2048;
        indices = {};
        tags = {};
        counts = {};
        for (int item = 0; item < 20; item++) begin
            indices.push_back(30);
            tags.push_back(12'h007);
            counts.push_back(255);
        end
        events_before = events_seen[ROW_DUT];
        send_stream(ROW_DUT, indices, tags, counts);
        wait_drained(ROW_DUT, 20);
        check_word(ROW_DUT, 30, 4095, "saturation");
        if (events_seen[ROW_DUT] - events_before != 1) begin
            $display("ERROR: saturating line raised %0d events, expected one line event", events_seen[ROW_DUT] - events_before);
            errors++;
        end
        readback(ROW_DUT, 30, 4);

        $display("fbc_bank_tb: tag miss with spill");
        send_update(ROW_DUT, 40, 12'h001, 9);
        events_before = events_seen[ROW_DUT];
        send_update(ROW_DUT, 40, 12'h002, 3);
        send_update(ROW_DUT, 30, 12'h3c8, 1);
        wait_drained(ROW_DUT, 20);
        check_word(ROW_DUT, 40, 3, "allocation after a miss");
        if (events_seen[ROW_DUT] - events_before != 2) begin
            $display("ERROR: two tag misses gave %0d spills", events_seen[ROW_DUT] - events_before);
            errors++;
        end

        $display("fbc_bank_tb: allocation that reaches the threshold");
        cfg_thresh[ROW_DUT] = 12'd100;
        send_update(ROW_DUT, 50, 12'h003, 20);
        events_before = events_seen[ROW_DUT];
        send_update(ROW_DUT, 50, 12'h004, 200);
        wait_drained(ROW_DUT, 20);
        if (events_seen[ROW_DUT] - events_before != 2) begin
            $display("ERROR: allocation over the threshold gave %0d events, expected a spill and a line event", events_seen[ROW_DUT] - events_before);
            errors++;
        end

        $display("fbc_bank_tb: column bank records and a threshold of 0");
        cfg_thresh[COLUMN_DUT] = 12'd0;
        events_before = events_seen[COLUMN_DUT];
        send_update(COLUMN_DUT, 7, 12'h003, 2);
        send_update(COLUMN_DUT, 7, 12'h003, 2);
        send_update(COLUMN_DUT, 7, 12'h009, 6);
        send_update(COLUMN_DUT, 900, 12'h00f, 1);
        send_update(COLUMN_DUT, 901, 12'h00e, 0);
        wait_drained(COLUMN_DUT, 20);
        if (events_seen[COLUMN_DUT] - events_before != 4) begin
            $display("ERROR: column bank gave %0d events, expected 4", events_seen[COLUMN_DUT] - events_before);
            errors++;
        end

        $display("fbc_bank_tb: readback with a full event queue");
        cfg_thresh[ROW_DUT] = 12'd4095;
        send_update(ROW_DUT, 60, 12'h010, 5);
        wait_drained(ROW_DUT, 20);
        cfg_thresh[ROW_DUT] = 12'd1;
        evt_ready[ROW_DUT] = 1'b0;
        indices = {};
        tags = {};
        counts = {};
        for (int item = 0; item < 8; item++) begin
            indices.push_back(60);
            tags.push_back((item % 2 == 0) ? 12'h011 : 12'h010);
            counts.push_back(10 + item);
        end
        fork
            send_stream(ROW_DUT, indices, tags, counts);
        join_none
        waited = 0;
        while (!(g_dut[ROW_DUT].u_bank.queue_count == 4'd8 && upd_valid[ROW_DUT] && !upd_ready[ROW_DUT])) begin
            @(posedge clk);
            waited++;
            if (waited > 50) begin
                $display("ERROR: event queue did not fill");
                errors++;
                break;
            end
        end
        repeat (3) @(posedge clk);
        if (g_dut[ROW_DUT].u_bank.queue_count != 4'd8 || upd_ready[ROW_DUT]) begin
            $display("ERROR: event queue not full and blocking before the readback");
            errors++;
        end
        readback(ROW_DUT, 60, 4);
        $display("fbc_bank_tb: readback served with %0d events queued and evt_ready low", g_dut[ROW_DUT].u_bank.queue_count);
        repeat (5) @(negedge clk);
        evt_ready[ROW_DUT] = 1'b1;
        wait fork;
        wait_drained(ROW_DUT, 50);

        // Start from an odd fill, where one more double event would overflow the queue
        cfg_thresh[ROW_DUT] = 12'd1;
        evt_ready[ROW_DUT] = 1'b0;
        send_update(ROW_DUT, 61, 12'h020, 1);
        indices = {};
        tags = {};
        counts = {};
        for (int item = 0; item < 8; item++) begin
            indices.push_back(61);
            tags.push_back((item % 2 == 0) ? 12'h021 : 12'h020);
            counts.push_back(1);
        end
        fork
            send_stream(ROW_DUT, indices, tags, counts);
        join_none
        repeat (30) @(negedge clk);
        $display("fbc_bank_tb: odd fill holds at %0d events", g_dut[ROW_DUT].u_bank.queue_count);
        evt_ready[ROW_DUT] = 1'b1;
        wait fork;
        wait_drained(ROW_DUT, 50);

        $display("fbc_bank_tb: flush sweep with a stalling event port");
        cfg_thresh[ROW_DUT] = 12'd2048;
        @(negedge clk);
        sweep_start[ROW_DUT] = 1'b1;
        model_sweep(ROW_DUT, 1'b1);
        $display("fbc_bank_tb: expecting %0d flushed spills", expected_events[ROW_DUT].size());
        @(negedge clk);
        sweep_start[ROW_DUT] = 1'b0;
        if (bank_idle[ROW_DUT]) begin
            $display("ERROR: bank_idle high during the flush sweep");
            errors++;
        end
        waited = 0;
        while (!bank_idle[ROW_DUT]) begin
            @(negedge clk);
            evt_ready[ROW_DUT] = ($urandom_range(0, 1) == 1);
            waited++;
            if (waited > 4000) begin
                $display("ERROR: flush sweep did not end");
                errors++;
                break;
            end
        end
        evt_ready[ROW_DUT] = 1'b1;
        $display("fbc_bank_tb: flush sweep ended after %0d bank cycles", waited);
        wait_drained(ROW_DUT, 20);
        readback(ROW_DUT, 30, 4);
        readback(ROW_DUT, 60, 4);

        $display("fbc_bank_tb: random traffic with readbacks and event stalls");
        cfg_thresh[ROW_DUT] = 12'd50;
        indices = {};
        tags = {};
        counts = {};
        for (int item = 0; item < 1500; item++) begin
            indices.push_back(200 + $urandom_range(0, 5));
            tags.push_back(12'($urandom_range(0, 2)));
            counts.push_back($urandom_range(1, 40));
        end
        fork
            send_stream(ROW_DUT, indices, tags, counts);
            begin
                repeat (60) begin
                    repeat ($urandom_range(5, 40)) @(negedge clk);
                    readback(ROW_DUT, 200 + $urandom_range(0, 5), 4);
                end
            end
            begin
                repeat (3000) begin
                    @(negedge clk);
                    evt_ready[ROW_DUT] = ($urandom_range(0, 3) != 0);
                end
                evt_ready[ROW_DUT] = 1'b1;
            end
        join
        evt_ready[ROW_DUT] = 1'b1;
        wait_drained(ROW_DUT, 50);
        $display("fbc_bank_tb: %0d row events and %0d column events checked", events_seen[ROW_DUT], events_seen[COLUMN_DUT]);

        if (errors == 0) begin
            $display("fbc_bank_tb: PASS");
            $finish;
        end else begin
            $fatal(1, "fbc_bank_tb: FAIL (%0d errors)", errors);
        end
    end

    // Stop a hung run
    initial begin
        #1ms;
        $fatal(1, "fbc_bank_tb: FAIL (time-out)");
    end

endmodule
