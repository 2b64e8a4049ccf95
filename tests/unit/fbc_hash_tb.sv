// Bank hash unit testbench
`timescale 1ns / 1ps

module fbc_hash_tb;

    localparam int LANES = 4;

    typedef struct {
        logic [23:0] key;
        logic [7:0]  count;
    } update_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int errors = 0;

    always #4.629 clk = ~clk;

    logic [LANES-1:0]    row_upd_valid;
    logic [8*LANES-1:0]  row_upd_die;
    logic [16*LANES-1:0] row_upd_row;
    logic [8*LANES-1:0]  row_upd_count;
    logic [LANES-1:0]    row_upd_ready;
    logic [LANES-1:0]    col_upd_valid;
    logic [8*LANES-1:0]  col_upd_die;
    logic [8*LANES-1:0]  col_upd_col;
    logic [8*LANES-1:0]  col_upd_count;
    logic [LANES-1:0]    col_upd_ready;
    logic [7:0]          upd_valid;
    logic [79:0]         upd_index;
    logic [95:0]         upd_tag;
    logic [63:0]         upd_count;
    logic [7:0]          upd_ready;
    logic [7:0]          bank_accept;
    logic                hash_idle;

    fbc_hash #(
        .LANES (LANES)
    ) u_hash (
        .clk           (clk),
        .clk_core      (clk),
        .rst_sync_n    (rst_n),
        .test_mode     (1'b0),
        .row_upd_valid (row_upd_valid),
        .row_upd_die   (row_upd_die),
        .row_upd_row   (row_upd_row),
        .row_upd_count (row_upd_count),
        .row_upd_ready (row_upd_ready),
        .col_upd_valid (col_upd_valid),
        .col_upd_die   (col_upd_die),
        .col_upd_col   (col_upd_col),
        .col_upd_count (col_upd_count),
        .col_upd_ready (col_upd_ready),
        .upd_valid     (upd_valid),
        .upd_index     (upd_index),
        .upd_tag       (upd_tag),
        .upd_count     (upd_count),
        .upd_ready     (upd_ready),
        .hash_idle     (hash_idle)
    );

    // Model the banks, which take an offered update when they accept
    assign upd_ready = upd_valid & bank_accept;

    // Lane sources and the updates that the banks must see, per lane and kind
    update_t to_send [2*LANES][$];
    update_t in_flight [2*LANES][$];
    int      taken_per_lane [2*LANES];
    int      lane_stalls;
    int      delivered;

    function automatic void fold(int kind, logic [23:0] key, output int bank, output logic [9:0] index, output logic [11:0] tag);
        logic [11:0] hash;
        if (kind == 0) begin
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

    // Make a key of one kind that folds onto a chosen bank
    function automatic logic [23:0] key_for_bank(int kind, int bank);
        logic [23:0] key;
        logic [11:0] hash;
        key = 24'($urandom);
        if (kind == 1) key[23:16] = 8'b0;
        hash = (kind == 0) ? (key[11:0] ^ key[23:12]) : (key[11:0] ^ {8'b0, key[15:12]});
        key[1:0] = key[1:0] ^ hash[1:0] ^ 2'(bank % 4);
        return key;
    endfunction

    // Present the head of each lane source, and count the transfers
    always @(negedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            row_upd_valid[lane] <= to_send[lane].size() != 0;
            if (to_send[lane].size() != 0) begin
                row_upd_die[8*lane +: 8] <= to_send[lane][0].key[23:16];
                row_upd_row[16*lane +: 16] <= to_send[lane][0].key[15:0];
                row_upd_count[8*lane +: 8] <= to_send[lane][0].count;
            end
            col_upd_valid[lane] <= to_send[LANES + lane].size() != 0;
            if (to_send[LANES + lane].size() != 0) begin
                col_upd_die[8*lane +: 8] <= to_send[LANES + lane][0].key[15:8];
                col_upd_col[8*lane +: 8] <= to_send[LANES + lane][0].key[7:0];
                col_upd_count[8*lane +: 8] <= to_send[LANES + lane][0].count;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (row_upd_valid[lane] && row_upd_ready[lane]) begin
                    in_flight[lane].push_back(to_send[lane].pop_front());
                end
                if (row_upd_valid[lane] && !row_upd_ready[lane]) begin
                    lane_stalls++;
                end
                if (col_upd_valid[lane] && col_upd_ready[lane]) begin
                    in_flight[LANES + lane].push_back(to_send[LANES + lane].pop_front());
                end
                if (col_upd_valid[lane] && !col_upd_ready[lane]) begin
                    lane_stalls++;
                end
            end
        end
    end

    // Match every update that a bank takes with the oldest one of some lane
    always @(posedge clk) begin
        if (rst_n) begin
            for (int bank = 0; bank < 8; bank++) begin
                if (upd_valid[bank] && upd_ready[bank]) begin
                    int kind;
                    bit matched;
                    kind = (bank < 4) ? 0 : 1;
                    matched = 1'b0;
                    for (int lane = 0; lane < LANES && !matched; lane++) begin
                        int source;
                        source = kind * LANES + lane;
                        if (in_flight[source].size() != 0) begin
                            int          folded_bank;
                            logic [9:0]  folded_index;
                            logic [11:0] folded_tag;
                            fold(kind, in_flight[source][0].key, folded_bank, folded_index, folded_tag);
                            if (folded_bank == bank && folded_index == upd_index[10*bank +: 10] && folded_tag == upd_tag[12*bank +: 12] && in_flight[source][0].count == upd_count[8*bank +: 8]) begin
                                void'(in_flight[source].pop_front());
                                taken_per_lane[source]++;
                                delivered++;
                                matched = 1'b1;
                            end
                        end
                    end
                    if (!matched) begin
                        $display("ERROR: bank %0d took index %0d tag %h count %0d, which is no lane's oldest update", bank, upd_index[10*bank +: 10], upd_tag[12*bank +: 12], upd_count[8*bank +: 8]);
                        errors++;
                    end
                end
            end
            for (int source = 0; source < 2*LANES; source++) begin
                if (in_flight[source].size() > 2) begin
                    $display("ERROR: lane source %0d has %0d updates in the hash", source, in_flight[source].size());
                    errors++;
                end
            end
        end
    end

    function automatic int pending();
        int total;
        total = 0;
        for (int source = 0; source < 2*LANES; source++) begin
            total += to_send[source].size() + in_flight[source].size();
        end
        return total;
    endfunction

    task automatic wait_empty(int limit, string what);
        int waited;
        waited = 0;
        while (pending() != 0 || !hash_idle) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                $display("ERROR: %s: %0d updates left after %0d cycles", what, pending(), limit);
                errors++;
                break;
            end
        end
        @(negedge clk);
    endtask

    initial begin
        int cycles;

        row_upd_valid = '0;
        col_upd_valid = '0;
        row_upd_die = '0;
        row_upd_row = '0;
        row_upd_count = '0;
        col_upd_die = '0;
        col_upd_col = '0;
        col_upd_count = '0;
        bank_accept = 8'hff;
        lane_stalls = 0;
        delivered = 0;

        $display("fbc_hash_tb: reset");
        repeat (3) @(negedge clk);
        if (row_upd_ready !== '0 || col_upd_ready !== '0 || $isunknown({upd_valid, hash_idle})) begin
            $display("ERROR: ready high or control output unknown in reset");
            errors++;
        end
        rst_n = 1'b1;

        // Wait out the edge at which the hash retimes the release
        repeat (2) @(negedge clk);

        $display("fbc_hash_tb: one update per lane and bank cycle without conflicts");
        for (int item = 0; item < 100; item++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                update_t update;
                update.key = key_for_bank(0, lane);
                update.count = 8'(item);
                to_send[lane].push_back(update);
                update.key = key_for_bank(1, 4 + (lane + 1) % 4);
                to_send[LANES + lane].push_back(update);
            end
        end
        lane_stalls = 0;
        cycles = 0;
        while (pending() != 0) begin
            @(posedge clk);
            cycles++;
            if (cycles > 300) break;
        end
        $display("fbc_hash_tb: 800 updates in %0d bank cycles, %0d lane stalls", cycles, lane_stalls);
        if (lane_stalls != 0 || cycles > 104) begin
            $display("ERROR: conflict-free traffic stalled");
            errors++;
        end
        wait_empty(20, "conflict-free traffic");

        $display("fbc_hash_tb: four lanes on one row bank and one column bank");
        for (int source = 0; source < 2*LANES; source++) begin
            taken_per_lane[source] = 0;
        end
        for (int item = 0; item < 40; item++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                update_t update;
                update.key = key_for_bank(0, 2);
                update.count = 8'(lane * 40 + item);
                to_send[lane].push_back(update);
                update.key = key_for_bank(1, 7);
                to_send[LANES + lane].push_back(update);
            end
        end
        wait_empty(400, "one bank shared by four lanes");
        for (int source = 0; source < 2*LANES; source++) begin
            if (taken_per_lane[source] != 40) begin
                $display("ERROR: lane source %0d delivered %0d of 40", source, taken_per_lane[source]);
                errors++;
            end
        end

        $display("fbc_hash_tb: round robin while the bank accepts every cycle");
        for (int lane = 0; lane < LANES; lane++) begin
            for (int item = 0; item < 8; item++) begin
                update_t update;
                update.key = key_for_bank(0, 1);
                update.count = 8'(lane * 8 + item);
                to_send[lane].push_back(update);
            end
        end
        for (int source = 0; source < 2*LANES; source++) begin
            taken_per_lane[source] = 0;
        end
        repeat (6) @(posedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
            if (taken_per_lane[lane] < 1 || taken_per_lane[lane] > 2) begin
                $display("ERROR: lane %0d served %0d times in the first six cycles", lane, taken_per_lane[lane]);
                errors++;
            end
        end
        wait_empty(100, "round robin");

        $display("fbc_hash_tb: random traffic with random bank stalls");
        for (int item = 0; item < 300; item++) begin
            for (int source = 0; source < 2*LANES; source++) begin
                update_t update;
                update.key = key_for_bank(source / LANES, $urandom_range(0, 3));
                update.count = 8'($urandom);
                if ($urandom_range(0, 3) != 0) begin
                    to_send[source].push_back(update);
                end
            end
        end
        fork
            begin
                while (pending() != 0) begin
                    @(negedge clk);
                    bank_accept = 8'($urandom) | 8'($urandom);
                    if (!hash_idle && pending() == 0) begin
                        $display("ERROR: hash_idle low with nothing held");
                        errors++;
                    end
                    for (int source = 0; source < 2*LANES; source++) begin
                        if (hash_idle && in_flight[source].size() != 0) begin
                            $display("ERROR: hash_idle high with lane source %0d held", source);
                            errors++;
                        end
                    end
                end
                bank_accept = 8'hff;
            end
        join
        wait_empty(50, "random traffic");
        if (!hash_idle) begin
            $display("ERROR: hash_idle low at the end");
            errors++;
        end
        $display("fbc_hash_tb: %0d updates delivered", delivered);

        if (errors == 0) begin
            $display("fbc_hash_tb: PASS");
            $finish;
        end else begin
            $fatal(1, "fbc_hash_tb: FAIL (%0d errors)", errors);
        end
    end

    initial begin
        #2ms;
        $fatal(1, "fbc_hash_tb: FAIL (time-out)");
    end

endmodule
