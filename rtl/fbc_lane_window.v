// Lane single-cell window
module fbc_lane_window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] now,
    input  wire [15:0] cfg_age,

    input  wire        in_valid,
    input  wire [7:0]  in_die,
    input  wire [15:0] in_row,
    input  wire [7:0]  in_col,
    input  wire [4:0]  in_bit,
    input  wire [15:0] in_row_low,
    input  wire [15:0] in_row_high,
    input  wire [7:0]  in_col_low,
    input  wire [7:0]  in_col_high,

    input  wire        leave_credit,
    input  wire        drain,

    output wire        leave_valid,
    output wire [40:0] leave_cell,

    output wire        tail_due,
    output wire        enter_pending,
    output wire        idle
);

    localparam ENTRIES = 16;

    // Waive the lint note on the gated arrays, because each element has one driver on its own gated clock
    reg  [ENTRIES-1:0] cell_valid;
    /* verilator lint_off MULTIDRIVEN */
    reg  [7:0]         cell_die [0:ENTRIES-1];
    reg  [15:0]        cell_row [0:ENTRIES-1];
    reg  [7:0]         cell_col [0:ENTRIES-1];
    reg  [4:0]         cell_bit [0:ENTRIES-1];
    reg  [15:0]        cell_time [0:ENTRIES-1];
    reg  [1:0]         cell_epoch [0:ENTRIES-1];
    /* verilator lint_on MULTIDRIVEN */
    reg  [3:0]         cell_neighbours [0:ENTRIES-1];

    reg  [3:0] head;
    reg  [3:0] tail;
    reg  [4:0] occupancy;

    reg                stage_valid;
    reg                stage_duplicate;
    reg  [ENTRIES-1:0] stage_match;
    reg  [7:0]         stage_die;
    reg  [15:0]        stage_row;
    reg  [7:0]         stage_col;
    reg  [4:0]         stage_bit;

    reg                pending_valid;
    reg  [3:0]         pending_slot;
    reg  [3:0]         pending_count;

    reg  [15:0] tail_age;
    reg  [1:0]  tail_age_epoch;
    reg         tail_age_valid;
    reg         tail_old;

    wire [ENTRIES-1:0] head_onehot = {{(ENTRIES-1){1'b0}}, 1'b1} << head;
    wire [ENTRIES-1:0] tail_onehot = {{(ENTRIES-1){1'b0}}, 1'b1} << tail;
    wire               full = occupancy[4];
    wire               empty = (occupancy == 5'd0);

    // Compare the new cell with the window
    wire [ENTRIES-1:0] raw_equal;
    wire [ENTRIES-1:0] raw_near;

    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_compare
            wire same_die = (cell_die[i] == in_die);
            wire same_cell = same_die & (cell_row[i] == in_row) & (cell_col[i] == in_col) & (cell_bit[i] == in_bit);
            wire row_near = (cell_row[i] >= in_row_low) & (cell_row[i] <= in_row_high);
            wire col_near = (cell_col[i] >= in_col_low) & (cell_col[i] <= in_col_high);
            assign raw_equal[i] = cell_valid[i] & same_cell;
            assign raw_near[i] = cell_valid[i] & same_die & row_near & col_near;
        end
    endgenerate

    // Compare the new cell with the one entering now
    wire stage_enter = stage_valid & ~stage_duplicate;
    wire stage_same_die = (stage_die == in_die);
    wire stage_equal = stage_enter & stage_same_die & (stage_row == in_row) & (stage_col == in_col) & (stage_bit == in_bit);
    wire stage_near = stage_enter & stage_same_die & (stage_row >= in_row_low) & (stage_row <= in_row_high) & (stage_col >= in_col_low) & (stage_col <= in_col_high);

    // Decide the tail leave for age or drain
    wire pending_at_tail = pending_valid & (pending_slot == tail);
    wire leave_tail = (tail_old | drain) & ~empty & ~stage_enter & ~pending_at_tail & leave_credit;

    // Correct the match for the cell in flight
    wire               victim_now = (stage_enter & full) | leave_tail;
    wire [ENTRIES-1:0] victim_mask = victim_now ? tail_onehot : {ENTRIES{1'b0}};
    wire               next_duplicate = (|(raw_equal & ~victim_mask)) | stage_equal;
    wire [ENTRIES-1:0] next_match = (raw_near & ~victim_mask) | (stage_near ? head_onehot : {ENTRIES{1'b0}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) stage_valid <= 1'b0;
        else stage_valid <= in_valid;
    end

    // Gate the compare stage on a new cell
    wire stage_clk;

    fbc_clk_gate u_gate_stage (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_duplicate <= 1'b0;
            stage_match <= {ENTRIES{1'b0}};
        end else begin
            stage_duplicate <= next_duplicate;
            stage_match <= next_match;
        end
    end

    always @(posedge stage_clk) begin
        stage_die <= in_die;
        stage_row <= in_row;
        stage_col <= in_col;
        stage_bit <= in_bit;
    end

    // Drop the cell that leaves as this one enters
    wire [ENTRIES-1:0] match_kept = stage_match & ~(full ? tail_onehot : {ENTRIES{1'b0}});
    wire [ENTRIES-1:0] increment = stage_enter ? match_kept : {ENTRIES{1'b0}};

    // Count the neighbours of the entering cell
    reg [4:0] match_total;
    integer k;

    always @(*) begin
        match_total = 5'd0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            match_total = match_total + {4'd0, match_kept[k]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= stage_enter;
        end
    end

    // Gate the pending count on an entering cell
    wire pending_clk;

    fbc_clk_gate u_gate_pending (
        .clk         (clk),
        .enable      (stage_enter),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_slot <= head;
        pending_count <= match_total[4] ? 4'd15 : match_total[3:0];
    end

    wire [3:0] pending_plus_one = (pending_count == 4'd15) ? 4'd15 : pending_count + 4'd1;

    // Count the age epochs of each cell
    // A cell can wait behind the tail for longer than the 16-bit age count takes to wrap. It counts the wraps
    // of now[14:0] since it entered, up to three, so that one past its age still reads so at the tail.
    wire epoch_tick = &now[14:0];
    wire epoch_clk;

    fbc_clk_gate u_gate_epoch (
        .clk         (clk),
        .enable      (stage_enter | epoch_tick),
        .test_enable (scan_en),
        .gated_clk   (epoch_clk)
    );

    // Update the cells
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_cell
            wire enter_here = stage_enter & head_onehot[i];
            wire leave_here = victim_now & tail_onehot[i];
            wire pending_here = pending_valid & (pending_slot == i);
            wire [3:0] count_plus_one = (cell_neighbours[i] == 4'd15) ? 4'd15 : cell_neighbours[i] + 4'd1;
            wire [3:0] pending_next = increment[i] ? pending_plus_one : pending_count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cell_valid[i] <= 1'b0;
                end else if (enter_here) begin
                    cell_valid[i] <= 1'b1;
                end else if (leave_here) begin
                    cell_valid[i] <= 1'b0;
                end
            end

            // Gate the cell data on its entry
            wire data_clk;

            fbc_clk_gate u_gate_data (
                .clk         (clk),
                .enable      (enter_here),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                cell_die[i] <= stage_die;
                cell_row[i] <= stage_row;
                cell_col[i] <= stage_col;
                cell_bit[i] <= stage_bit;
                cell_time[i] <= now;
            end

            always @(posedge epoch_clk) begin
                if (enter_here) cell_epoch[i] <= {1'b0, epoch_tick};
                else if (epoch_tick & (cell_epoch[i] != 2'd3)) cell_epoch[i] <= cell_epoch[i] + 2'd1;
            end

            always @(posedge clk) begin
                if (enter_here) cell_neighbours[i] <= 4'd0;
                else if (pending_here) cell_neighbours[i] <= pending_next;
                else if (increment[i]) cell_neighbours[i] <= count_plus_one;
            end
        end
    endgenerate

    // Read the leaving cell at the tail
    reg [40:0] tail_cell;
    reg [15:0] tail_time;
    reg [1:0]  tail_epoch;
    integer t;

    always @(*) begin
        tail_cell = 41'd0;
        tail_time = 16'd0;
        tail_epoch = 2'd0;
        for (t = 0; t < ENTRIES; t = t + 1) begin
            tail_cell = tail_cell | (tail_onehot[t] ? {cell_die[t], cell_row[t], cell_col[t], cell_bit[t], cell_neighbours[t]} : 41'd0);
            tail_time = tail_time | (tail_onehot[t] ? cell_time[t] : 16'd0);
            tail_epoch = tail_epoch | (tail_onehot[t] ? cell_epoch[t] : 2'd0);
        end
    end

    assign leave_valid = victim_now;
    assign leave_cell = tail_cell;

    // Move the ring pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            occupancy <= 5'd0;
        end else begin
            if (stage_enter) head <= head + 4'd1;
            if (victim_now) tail <= tail + 4'd1;
            if (stage_enter & ~full) occupancy <= occupancy + 5'd1;
            else if (leave_tail) occupancy <= occupancy - 5'd1;
        end
    end

    // Age the tail cell over two stages
    wire tail_changes = victim_now | (stage_enter & empty);

    always @(posedge clk) begin
        tail_age <= now - tail_time;
        tail_age_epoch <= tail_epoch;
    end

    // Read two epochs with the top bit clear as one wrap, and three as past any AGE
    wire tail_past_age = (tail_age >= cfg_age) | (tail_age_epoch == 2'd3) | ((tail_age_epoch == 2'd2) & ~tail_age[15]);

    // Keep an old tail cell due until it leaves
    // It may wait for room in the cell-event queue for longer than the age count takes to wrap.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_age_valid <= 1'b0;
            tail_old <= 1'b0;
        end else begin
            tail_age_valid <= ~empty & ~tail_changes;
            tail_old <= ~tail_changes & (cfg_age != 16'd0) & (tail_old | (tail_age_valid & tail_past_age));
        end
    end

    // Carry the due state over to the next tail until its age has been read
    // The next cell may be past its age too, and its age takes two cycles to read.
    reg due_follow;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) due_follow <= 1'b0;
        else due_follow <= (tail_old & victim_now) | (due_follow & ~tail_age_valid & ~empty);
    end

    assign tail_due = tail_old | due_follow;

    assign enter_pending = stage_enter;
    assign idle = ~stage_valid & ~pending_valid & empty;

endmodule
