// Lane merge buffer
module fbc_lane_merge #(
    parameter KEY_WIDTH = 24
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire [15:0]          now,
    input  wire [15:0]          cfg_age,
    input  wire [7:0]           cfg_line_min,

    input  wire                 in_valid,
    input  wire [KEY_WIDTH-1:0] in_key,
    input  wire [5:0]           in_count,

    input  wire                 evict_credit,
    input  wire                 age_hold,
    input  wire                 drain,

    input  wire [KEY_WIDTH-1:0] probe_key,
    output wire                 probe_hit,

    input  wire                 bank_tick,
    output wire                 upd_valid,
    output wire [KEY_WIDTH-1:0] upd_key,
    output wire [7:0]           upd_count,
    input  wire                 upd_ready,

    output wire [3:0]           held,
    output wire                 idle
);

    localparam ENTRIES = 16;
    localparam QUEUE_DEPTH = 8;

    // Waive the lint note on the gated arrays, because each element has one driver on its own gated clock
    reg  [ENTRIES-1:0]   entry_valid;
    /* verilator lint_off MULTIDRIVEN */
    reg  [KEY_WIDTH-1:0] entry_key [0:ENTRIES-1];
    reg  [7:0]           entry_count [0:ENTRIES-1];
    reg  [ENTRIES-1:0]   entry_restarted;
    reg  [15:0]          entry_time [0:ENTRIES-1];
    reg  [1:0]           entry_epoch [0:ENTRIES-1];
    /* verilator lint_on MULTIDRIVEN */

    reg  [3:0] head;
    reg  [3:0] tail;
    reg  [4:0] occupancy;

    reg                  stage_valid;
    reg                  stage_hit;
    reg  [ENTRIES-1:0]   stage_hit_vector;
    reg  [KEY_WIDTH-1:0] stage_key;
    reg  [5:0]           stage_count;

    reg                  out_valid;
    reg  [KEY_WIDTH-1:0] out_key;
    reg  [7:0]           out_count;

    reg  [15:0] tail_age;
    reg  [1:0]  tail_age_epoch;
    reg         tail_age_valid;
    reg         tail_old;

    wire [ENTRIES-1:0] head_onehot = {{(ENTRIES-1){1'b0}}, 1'b1} << head;
    wire [ENTRIES-1:0] tail_onehot = {{(ENTRIES-1){1'b0}}, 1'b1} << tail;
    wire               full = occupancy[4];
    wire               empty = (occupancy == 5'd0);

    // Match keys in the compare stage
    wire [ENTRIES-1:0] raw_hit;
    wire [ENTRIES-1:0] probe_match;
    wire [ENTRIES-1:0] near_overflow;
    wire [ENTRIES-1:0] overflow;
    wire [8:0]         entry_sum [0:ENTRIES-1];

    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_compare
            assign raw_hit[i] = entry_valid[i] & (entry_key[i] == in_key);
            assign probe_match[i] = entry_valid[i] & (entry_key[i] == probe_key) & ((entry_count[i] >= cfg_line_min) | entry_restarted[i]);
            assign near_overflow[i] = &entry_count[i][7:5];
            assign entry_sum[i] = {1'b0, entry_count[i]} + {3'b000, stage_count};
            assign overflow[i] = entry_sum[i][8];
        end
    endgenerate

    assign probe_hit = |probe_match;

    // Decide the tail eviction for age or drain
    wire stage_allocate = stage_valid & ~stage_hit;
    wire stage_hits_tail = |(stage_hit_vector & tail_onehot);
    wire stage_may_overflow = |(stage_hit_vector & near_overflow);
    wire stage_blocks_evict = stage_valid & (~stage_hit | stage_hits_tail | stage_may_overflow);
    wire evict_tail = ((tail_old & ~age_hold) | drain) & ~empty & ~stage_blocks_evict & evict_credit;

    // Correct the match for the update in flight
    // A record right behind an eviction must miss the victim, and one right
    // behind an allocation must hit the new entry, because the buffer state
    // seen by the compare is one update old.
    wire               victim_now = (stage_allocate & full) | evict_tail;
    wire [ENTRIES-1:0] hit_kept = raw_hit & ~(victim_now ? tail_onehot : {ENTRIES{1'b0}});
    wire               allocation_match = stage_allocate & (stage_key == in_key);
    wire [ENTRIES-1:0] next_hit_vector = allocation_match ? head_onehot : hit_kept;
    wire               next_hit = allocation_match | (|hit_kept);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) stage_valid <= 1'b0;
        else stage_valid <= in_valid;
    end

    // Gate the compare stage on a new record
    wire stage_clk;

    fbc_clk_gate u_gate_stage (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_hit <= 1'b0;
            stage_hit_vector <= {ENTRIES{1'b0}};
        end else begin
            stage_hit <= next_hit;
            stage_hit_vector <= next_hit_vector;
        end
    end

    always @(posedge stage_clk) begin
        stage_key <= in_key;
        stage_count <= in_count;
    end

    // Select the counts of the hit and the tail
    reg [7:0]           hit_count;
    reg [KEY_WIDTH-1:0] tail_key;
    reg [7:0]           tail_count;
    reg [15:0]          tail_time;
    reg [1:0]           tail_epoch;
    integer k;

    always @(*) begin
        hit_count = 8'd0;
        tail_key = {KEY_WIDTH{1'b0}};
        tail_count = 8'd0;
        tail_time = 16'd0;
        tail_epoch = 2'd0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            hit_count = hit_count | (stage_hit_vector[k] ? entry_count[k] : 8'd0);
            tail_key = tail_key | (tail_onehot[k] ? entry_key[k] : {KEY_WIDTH{1'b0}});
            tail_count = tail_count | (tail_onehot[k] ? entry_count[k] : 8'd0);
            tail_time = tail_time | (tail_onehot[k] ? entry_time[k] : 16'd0);
            tail_epoch = tail_epoch | (tail_onehot[k] ? entry_epoch[k] : 2'd0);
        end
    end

    wire stage_overflow = stage_valid & stage_hit & (|(stage_hit_vector & overflow));
    wire evict_on_miss = stage_allocate & full;
    wire send_victim = evict_on_miss | evict_tail;

    // Count the age epochs of each entry
    // An entry can wait behind the tail for longer than the 16-bit age count takes to wrap. It counts the wraps
    // of now[14:0] since it entered, up to three, so that one past its age still reads so at the tail.
    wire epoch_tick = &now[14:0];
    wire epoch_clk;

    fbc_clk_gate u_gate_epoch (
        .clk         (clk),
        .enable      (stage_allocate | epoch_tick),
        .test_enable (scan_en),
        .gated_clk   (epoch_clk)
    );

    // Update the entries
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            wire allocate_here = stage_allocate & head_onehot[i];
            wire add_here = stage_valid & stage_hit_vector[i];
            wire clear_here = evict_tail & tail_onehot[i];
            wire [7:0] added_count = overflow[i] ? {2'b00, stage_count} : entry_sum[i][7:0];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_valid[i] <= 1'b0;
                end else if (allocate_here) begin
                    entry_valid[i] <= 1'b1;
                end else if (clear_here) begin
                    entry_valid[i] <= 1'b0;
                end
            end

            // Gate the key and time on an allocation
            wire key_clk;

            fbc_clk_gate u_gate_key (
                .clk         (clk),
                .enable      (allocate_here),
                .test_enable (scan_en),
                .gated_clk   (key_clk)
            );

            always @(posedge key_clk) begin
                entry_key[i] <= stage_key;
                entry_time[i] <= now;
            end

            always @(posedge epoch_clk) begin
                if (allocate_here) entry_epoch[i] <= {1'b0, epoch_tick};
                else if (epoch_tick & (entry_epoch[i] != 2'd3)) entry_epoch[i] <= entry_epoch[i] + 2'd1;
            end

            // Gate the count and the restarted flag
            // The flag loads on fewer edges than the count, so it keeps its
            // own condition under the shared clock.
            wire count_clk;

            fbc_clk_gate u_gate_count (
                .clk         (clk),
                .enable      (allocate_here | add_here),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                entry_count[i] <= allocate_here ? {2'b00, stage_count} : added_count;
            end

            // Keep a restarted line covering its cells
            // The count restarts small after an overflow, but the line has already
            // sent at least 255 fails, so cells on it must still be dropped.
            always @(posedge count_clk) begin
                if (allocate_here | (add_here & overflow[i])) entry_restarted[i] <= ~allocate_here;
            end
        end
    endgenerate

    // Move the ring pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            occupancy <= 5'd0;
        end else begin
            if (stage_allocate) head <= head + 4'd1;
            if (send_victim) tail <= tail + 4'd1;
            if (stage_allocate & ~full) occupancy <= occupancy + 5'd1;
            else if (evict_tail) occupancy <= occupancy - 5'd1;
        end
    end

    // Age the tail entry over two stages
    wire tail_changes = send_victim | (stage_allocate & empty);

    always @(posedge clk) begin
        tail_age <= now - tail_time;
        tail_age_epoch <= tail_epoch;
    end

    // Read two epochs with the top bit clear as one wrap, and three as past any AGE
    wire tail_past_age = (tail_age >= cfg_age) | (tail_age_epoch == 2'd3) | ((tail_age_epoch == 2'd2) & ~tail_age[15]);

    // Keep an old tail entry old until it leaves
    // Its age eviction may be held for longer than the age count takes to wrap.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_age_valid <= 1'b0;
            tail_old <= 1'b0;
        end else begin
            tail_age_valid <= ~empty & ~tail_changes;
            tail_old <= ~tail_changes & (cfg_age != 16'd0) & (tail_old | (tail_age_valid & tail_past_age));
        end
    end

    // Register the outgoing update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= send_victim | stage_overflow;
        end
    end

    // Gate the outgoing update on a record in the compare stage or a tail that may leave
    // The exact condition passes the overflow carry, too deep for a gate enable, so the gate opens on a
    // superset taken from registers and the load condition stays on the data.
    wire out_clk;

    fbc_clk_gate u_gate_out (
        .clk         (clk),
        .enable      (stage_valid | ((tail_old | drain) & ~empty)),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (send_victim | stage_overflow) begin
            out_key <= stage_overflow ? stage_key : tail_key;
            out_count <= stage_overflow ? hit_count : tail_count;
        end
    end

    // Queue updates toward the hash
    wire [3:0] queue_count;
    wire       queue_pop = bank_tick & upd_valid & upd_ready;

    fbc_lane_queue #(
        .WIDTH(KEY_WIDTH + 8),
        .DEPTH(QUEUE_DEPTH),
        .COUNT_WIDTH(4)
    ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(out_valid),
        .push_data({out_key, out_count}),
        .pop(queue_pop),
        .head_valid(upd_valid),
        .head_data({upd_key, upd_count}),
        .count(queue_count)
    );

    assign held = queue_count + {3'b000, stage_valid} + {3'b000, out_valid};
    assign idle = ~stage_valid & ~out_valid & empty & (queue_count == 4'd0);

endmodule
